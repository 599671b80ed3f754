r42: the five surviving mutants
================================

The sign-off's mutants group passed on the merged RTL with 27 of 30 mutants caught over all modules and 18 of 20 in control logic, and five survived.
Each survivor was applied by hand to a copy of the RTL outside the repository and the twelve bench runs were repeated on it.
Every run passed with every survivor, as in the sign-off, and the unmutated copy passed as well, so the hand copies reproduce the survivals.
Monitors in further copies of the RTL and experimental phases in a copy of the testbench then looked for a reason and for a port-level check.
None of the five could be caught within the bench's rules (no reference inside ``dut``, twelve runs, 40 s), so the testbench, ``design.json`` and the RTL are unchanged.

============= ======================================================== ========================================= ======
survivor      change                                                   cause                                     caught
============= ======================================================== ========================================= ======
1 (all)       ``after_last[18]`` inverted in the tributary arbiter     grant order only, absorbed by the slots   no
5 (all)       row bit 1 of read queue entry 11 of channel 0 stuck at 0 no run reaches the entry                  no
28 (all)      clock into the queue tree's scan delay cell inverted     acts only while ``scan_mode`` is high     no
107 (control) ``last_refresh`` advanced in the wrong cycles            refresh order only, within the WFQ bounds no
108 (control) ``stage2`` of the ``scan_mode`` synchronizer stuck at 0  dividers run in step through scan mode    no
============= ======================================================== ========================================= ======

Survivor 1: tributary round robin
---------------------------------

The mutant moves tributary 19 to the wrong end of the round-robin order.
After a grant to tributaries 0 to 17 it comes after every other requester, and after a grant to itself it comes first again, so it either waits behind the lower tributaries or keeps the scheduler while it has free slots.
The scheduler still grants one packet in every scheduler cycle in which any tributary asks, so only the order of grants between tributaries changes.
The ports show that order only through idle frames, when a tributary's four slots and head register run dry.
With 64-byte packets the scheduler has 12.5% more grants than the line rate needs, and five packets in the slots and head register last 22.5 line cycles at the line rate and longer at lower rates, against a turn of 19 to 23 (Encapsulator section of the specification).

The experiments backlogged tributary 19 and one to three lower tributaries at calendar mixes near the line rate.
With tributary 19 requested in seven of nine line cycles and tributaries 0 and 1 in one each, the mutant sent 14 idle frames on tributary 19 in a window of 3,000 line cycles where the RTL sent none, but a window of 1,500 cycles at another start showed none for either.
With tributary 19 in seven of ten cycles and tributaries 0, 1 and 2 in one each, the RTL itself sent 52 idle frames on the backlogged tributary 19 and the mutant none.
The turn of the slots is derived without waiting behind other tributaries' grants, so the specification gives no bound on idle frames under contention that the RTL meets and the mutant misses.
A check would need the scheduler's grant order, which only a reference inside the design or a cycle-exact scheduler model in the testbench can give.
Enabling eight waiting clients one weight write at a time did not separate them either, because one write takes about 20 line cycles and a client's four grants are made before the next one arrives.

Survivor 5: deepest read queue entry
------------------------------------

The mutated select is entry 11 of channel 0 (banks 0 and 4), found by tracing the mutated netlist's select line to the address pin of bank 4.
Monitors counted the picks by entry: over all twelve runs channel 0 started reads from entries 0 to 7 only, and from entry 7 once, in case 1 of the ``review`` run.
The encapsulator holds at most 12 fetches waiting (``FETCH_LIMIT``), so channel 0 holds 12 only while every waiting fetch is there.
A fetch lands in entry 11 only in a queue cycle in which the channel starts no read at all, which needs the write queues of its banks at three words or more, and it is then picked only if it is the sole urgent read or the sole read of a bank that frees first.
Case 1 of the ``review`` run already sets every ring's refill onto one bank, but no run steers the ingress words onto that bank for the many queue cycles needed, and the bench has no model of the queue word addresses on the ingress side.
The mutant was therefore left, as a case that no run reaches.

Survivor 28: scan leg of the queue clock
----------------------------------------

The mutant inverts the clock into the delay cell of the queue bypass mux, which feeds ``clk_queue`` only while ``scan_mode`` is high.
The bench raises ``scan_mode`` only in the ``phase`` run, for 42 scan clock cycles that end in a line reset.
In scan mode the queue domain then captures on the falling scan edge, but the RTL has no scan chains (``scan_out`` is 0), and the function of the core with ``scan_mode`` high is not specified, so no port-level check applies.
Another sequence was tried: ``scan_mode`` high with ``scan_en`` low for 37 to 44 scan cycles, then traffic on all 20 tributaries without a reset.
It passed with and without the mutant, because the mutant changes nothing once ``scan_mode`` has fallen.
Its effect belongs to the scan test of the netlist, where the chains exist.

Survivor 107: refresh pointer
-----------------------------

The mutant advances ``last_refresh`` when the winner keeps the finish unit while clients wait, instead of when a waiting client takes the unit.
The pointer only orders the waiting clients, so the mutant changes which stale head tag is computed first when two or more clients wait at once, and with it the order of grants among the clients of one tributary.
In the ``wfq`` run the winner kept the unit with clients waiting in 24 scheduler cycles, and client 2 sent 28 packets instead of 29 in the small-cost window, inside the run's bound of three packets of each client.
Six and ten equal clients on one tributary requested in every line cycle sent the same counts with and without the mutant, since only the winner needed a new tag there.
The specification does not order the refreshes, and the grant order that they decide can only be checked against a cycle-exact scheduler model, which the testbench does not have.

Survivor 108: scan mode synchronizer
------------------------------------

With ``stage2`` stuck at 0 the dividers and the phase registers are not held while ``scan_mode`` is high.
They run on the scan clock and stay in step with each other, because both are updated together at every root edge, so after scan mode the divided clocks only run at another phase, which no port showed in the runs tried.
The ``phase`` run resets the line domain after its shift, which restarts the dividers either way.
The test with ``scan_mode`` high for 37 to 44 scan cycles and traffic after it without a reset passed with and without the mutant.
After a shift with ``scan_en`` high and no reset, the RTL itself lost packets, since the shift clocks every register, so that order of events cannot serve as a check.

Results
-------

The sign-off's function groups ran once on the committed RTL and bench (``--only lock,design,bench,coverage,mutants -j 3``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        17 of 17 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 210 s
  PASS  mutants      2 of 2 items passed, 1245 s
  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

================================ ======================== ========================
figure                           before (a425d80)         this run
================================ ======================== ========================
mutants caught, all modules      27 of 30 (bar 26)        27 of 30
mutants caught, control logic    18 of 20 (bar 14)        18 of 20
bench items passed               17 of 17                 17 of 17
lines covered                    99.68%                   99.68%
branches covered                 99.34%                   99.34%
bench runs, wall time together   36 s of 40 s             32.7 s
================================ ======================== ========================

The draw and the verdicts match the earlier run's list mutant for mutant, except that mutants 95 and 101 of the control draw ended as hung instead of failed, which also counts as caught.
The same five survivors were printed.

The backlogs drained at 4.5 and 6.0 line cycles a packet as before, and the ``calendar`` run passed its 23 seeds; no other calendar seed was probed.

Not run
-------

Synthesis, layout, gate-level simulation and timing were not run.
An earlier mutants run was stopped once it had written the mutated netlist, from which the select of survivor 5 was traced, and its verdicts were not used.
The hand mutants, the monitors and the experimental phases (``xsched``, ``xwfq``, ``xrr`` and ``xscan`` in a copy of the testbench) ran with Verilator builds made with the bench's options and ``+period_ns=0.941176``, outside the repository, and none was kept.
