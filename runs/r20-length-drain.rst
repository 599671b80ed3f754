r20: linked length words for a long backlog
============================================

A client whose backlog has passed its six lengths and the four next-packet slots of its tributary takes its further lengths from the length words in the queue memory.
Each read gives the place of the next length word, so one client's reads follow one another, and before this run they came at about one every eight line cycles.
A backlog of 64 packets of 64 bytes held behind a silent tributary therefore drained at one packet every 7.796 line cycles once the tributary was requested in every cycle, against the 4.5 of the line rate, and at one every 7.759 with it requested in three cycles of four, against 6.
This is the case of design review DR-27, in which a client at three quarters of the line rate never worked off a backlog left by a disabled egress.

Commit 7f7b7cd makes each read give two lengths.
A packet that completes while the previous packet of its client still waits for its length writes its own length into that packet's length word, through the write queue of that word's bank.
This link is dropped only when the bank queue is already busy, and the word is then read as one length.
A read starts only while the length queue has room for two lengths, and the client's next read is requested straight from the returned word, so the read loop takes three queue cycles in place of four.
The specification gives the rules in its Length queue section.

Commit 1028cf3 moves the drain from a thirteenth bench run into the ``lengths`` run, after its last backlog round and a line reset, so the bench has its twelve runs again.
The drain phase still fails at the line rate, and ``signoff/pending`` lists the run with the figure::

  client 0: packets 11 to 64 of its backlog left in line cycles 41449 to 41773
  FIGURE backlog_drain_cycles_per_packet_three_quarters 6.000
  client 0: packets 11 to 64 of its backlog left in line cycles 42614 to 42937
  FIGURE backlog_drain_cycles_per_packet 5.981
  BENCH ERROR at 40460.215 ns (line cycle 42989): backlog drained at one packet every 5.981 line cycles, slower than the 4.5 that the requests carry

The lengths now keep up, and the limit has moved to the slots.
A probe of the drain with the tributary requested in every cycle counted the lengths held by the client at each grant and the slots filled at each scheduler edge.
Before the links the length queue held one or two lengths at every grant, and all four slots were filled in 1 of 105 scheduler cycles.
With the links it held four or five at every grant but the last three, and all four slots were filled in 25 of 81.
A slot is held from its grant until its frame has started and the scheduler has seen it taken, and the four together give one packet every six line cycles, so a client alone reaches three quarters of the line rate whatever its backlog, and no more.

======================================================== ================= =================
figure                                                   RTL of 5aaafc6    RTL of 7f7b7cd
======================================================== ================= =================
drain, tributary requested in three cycles of four       7.759 (bar 6)     6.000 (bar 6)
drain, tributary requested in every cycle                7.796 (bar 4.5)   5.981 (bar 4.5)
lengths held at a grant, in the second drain             1 or 2            4 or 5
scheduler cycles with all four slots filled              1 of 105          25 of 81
======================================================== ================= =================

Both columns ran the ``lengths`` run with seed 3 and the testbench of commit 1028cf3, built by the simulator's Verilator front end with the bench's options, and with a monitor of the length queue and the scheduler's slot counts added for the probe.
The figures of the older RTL equal those of the separate drain run on the same RTL.

The sign-off ran ``--only lock,design,bench,coverage,mutants`` on commit 1028cf3 with six threads.
Lock, design and the other eleven runs passed, and the bench is open only on ``lengths``.
The twelve runs took 22.3 s of simulation together, against the limit of 40 s.
Coverage and mutants could not run, since both need every run to pass with no mutant on::

  ERROR coverage     1 of 2 items passed, 154 s
          error run: run test=lengths,seed=3 of srs_tb does not pass: BENCH FAIL, after: BENCH ERROR at 40460.215 ns ...
  ERROR mutants      0 of 1 items passed, 294 s
          error run: with no mutant on, run test=lengths,seed=3 of srs_tb does not pass on the RTL as Yosys reads it ...

The same check ran on a copy of commit 1028cf3 in which the drain prints its miss in place of failing, outside the project.
There the twelve runs passed, and coverage and mutants held their bars:

=============================== ========= ===========================
figure                          bar       copy of commit 1028cf3
=============================== ========= ===========================
lines covered                   90%       99.67% (3,021 of 3,031)
branches covered                90%       99.32% (728 of 733)
mutants caught, all modules     26 of 30  27 of 30 (1 proved equal)
mutants caught, control logic   14 of 20  17 of 20
=============================== ========= ===========================

No line or branch of the length queue is left uncovered, and no mutant of the queue manager survived.
The six survivors are the tributary arbiter's round-robin order, the select of a clock mux, a clock delay cell, a constant in the encapsulator's generation bits, the condition that moves the scheduler's refresh order, and the second stage of the scan-mode synchronizer.
They lie outside the changed RTL, and the same six survived when the check ran again, also outside the project, on commit 832774f, the last testbench with which the sign-off passed mutants.
They were left without new tests in this run.
``signoff/pending`` lists coverage and mutants with these figures while the ``lengths`` run fails.

Not run on the RTL of commit 7f7b7cd: synthesis, layout, equivalence and gate-level simulation.
The case of DR-27 itself, a client at three quarters of the line rate after its egress was disabled for 120 line cycles, is not a bench run, and the drain measures its limit instead.
