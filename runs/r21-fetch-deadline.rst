r21: encapsulator fetches by deadline
=====================================

``calendar`` passed with its configured seed 8 but underran on tributary 5 with seeds 2, 3 and 5, at the start of the back-to-back phase (3,110 to 3,207 ns).
This run finds the cause, changes the fetch order of the encapsulator, and puts the three seeds into the configured ``calendar`` run.

Cause
-----

A probe of the RTL of commit 5613392 with seed 2 follows tributary 5 from its first request in every cycle.
Its ring held 12 words when the calendar began to request it in every cycle, and while it held 8 or more it was outside the first fetch class, so the lanes went to the rings of tributaries 8 to 14, which were less than a third full after the phase that had left tributary 5 out.
From 3,095 to 3,100 ns the ring fell from 11 words to 7 and took one fetch.
Once in the first class it took two fetches every other cycle, because the candidate registers take off the picks of the cycle before and a tributary could run only two ahead, so it gained no ground and underran at 3,111 ns::

  ns     words kept   lane 0 / lane 1
  3095   11           trib 8 / trib 13
  3096   10           trib 10 / trib 5
  3097   10           trib 11 / trib 10
  3099    8           trib 13 / trib 12
  3100    7           trib 14 / trib 13
  3101    6           trib 5 / trib 5
  3102    7           none
  3103    6           trib 5 / trib 5

The specification now derives the margin (encapsulator section).
A refill chosen while its tributary keeps k words beyond the read in stage 3 and the requests in stages 1 and 2 must return within k + 5 line cycles, one less for each frame start in between.
A fetch returns 7 to 9 line cycles after its choice when no fetch waits, and each read ahead of it in its channel adds two.
A ring of 8 words that the calendar starts to request in every cycle thus has k = 5 after its first read and no cycle to spare, so its refills must go first from the first request on and must not wait behind a full read queue.

Fix
---

The encapsulator now serves fetches earliest deadline first (commit 976dd26).
The deadline of a requested tributary is k, and an idle one counts 7 more.
One tributary can take both fetches in every cycle, a request in stage 2 makes its tributary a candidate for the place that its read will free, and tributaries without a request fetch only while fewer than 6 fetches wait for a bank.
Without that last limit the deadline order alone failed seed 8 and three others of 24, because the idle rings' fetches filled the read channels and a refill of the busy tributary took 12 line cycles.
Limiting instead the fetches of every tributary that was not the earliest, at 4 to 8 waiting fetches, left 2 to 4 of 24 seeds failing, seed 5 among them.
The limit for idle tributaries failed 10 of 24 seeds at 4 waiting fetches and 1 at 6.
Counting idle rings 0 or 3 more instead of 7 made 5 to 13 of 24 seeds fail, since their refills then went ahead of the requested ring's.

The testbench now runs seeds 2, 3 and 5 after the configured seed in the ``calendar`` run, each from both resets with a fresh model (commit a554278).
On the RTL of commit 5613392 that run passes seed 8 and stops on tributary 5 in seed 2 at 11,860 ns.

Seeds probe
-----------

Each seed ran ``+test=calendar +seed=N +period_ns=0.941176`` alone, on a Verilator build of each RTL, six at a time.
A run stops at its first underrun, so a seed that fails in the back-to-back phase has not been checked in the random phase after it.
Before the fix, 32 of the 34 seeds that failed stopped on tributary 5 in the back-to-back phase, and seeds 13 and 30 stopped in the random phase.

========== ======================= ==================================================
seeds      commit 5613392          commit 976dd26
========== ======================= ==================================================
1 to 24    6 pass (1, 4, 6, 8, 9,  23 pass; 9 underruns on tributary 9 at 4,495 ns
           23)
25 to 48   8 pass                  21 pass; 31 and 48 underrun on tributary 5 at
                                   3,110 ns, 33 on tributary 2 at 5,077 ns
2, 3, 5    underrun on trib 5      pass
========== ======================= ==================================================

The probe also counted, for calendar seeds 1 to 6 on the new RTL, the line cycles from each fetch's choice to its return against the fetches waiting at its choice: 7 to 9 with none waiting, up to 15 with up to 7 waiting, and up to 23 with 8 to 11 waiting.

Bench, coverage and mutants
---------------------------

``signoff run signoff/srs.toml --only lock,design,bench,coverage,mutants --out build/signoff/cal-function`` on commit a554278, and again on commit 68f1bf9 with the RTL as frozen, passed every bench run but ``drain``, which also fails on commit 5613392 (one packet every 5.981 line cycles there, 5.019 here, against 4.5)::

  FAIL  design       13 of 14 items passed, 14 s
          fail bench/runs: 13 runs (at most 12)
  FAIL  bench        17 of 18 items passed, 340 s
          fail run/test=drain,seed=13: BENCH FAIL

Coverage and mutants stopped on that run, since every run must pass with no mutant on.
The 13 runs took 28.1 s of processor time together (``calendar`` 4.9 s with its four seeds).

The same command on a copy of commit a554278 whose bench list left out ``drain`` (not committed) passed design, bench, coverage and mutants.
The mutants were caught 28 of 30 over all modules and 17 of 20 in control logic, against bars of 26 and 14::

  PASS  bench        17 of 17 items passed, 262 s
  PASS  coverage     3 of 3 items passed, 310 s
  PASS  mutants      2 of 2 items passed, 1106 s
          survivor 96 (control): rtl/srs_encapsulator_fetch.sv:421: bit 0 of a constant inverted in
          'ring_step(write_index[trib], 2'd1) == RING_BITS'(index)', in the logic of u_encapsulator.u_fetch.generation

Survivor 96 keeps the generation bit of the second place of a double data fetch from turning over, so that place's word does not show as held.
Only the held flag of a frame's first word is read, in stage 2, and a frame's first word is always fetched into the first place of its cycle, so no test at the ports is expected to catch it.
The other four survivors lie in the scheduler's tributary order, the queue clock's delay cell, the scheduler's refresh and the scan mode synchronizer, outside this change.

Synthesis
---------

``make srs-synth`` on 6 threads, on the RTL of commit 5613392 and of commit 976dd26 (commit b586def, which moves one declaration, gave the same figures):

=============================== ================ ================
figure                          5613392          976dd26
=============================== ================ ================
cells                           256,522          262,937
registers                       73,750           73,850
area (um2)                      53,870.4         54,387.6
worst slack, ideal clocks       -216.3 ps        -240.0 ps
total negative slack            -112.2 ns        -46.8 ns
estimate of the layout          met, 4 ps spare  met, 1 ps spare
=============================== ================ ================

The deadline logic is now the latest path of the estimate, from the stage 3 read through the words kept, the deadline and its comparison with every other tributary's to a candidate register::

  s3_consume -> u_fetch/choice[8]   slack 0.5 ps (estimate)   was s6_read_trib -> ring_copy, 3.5 ps

Not run
-------

Layout and gate-level simulation have not run on this RTL.
The deadline comparison across all 20 tributaries in the candidates' cycle is deeper than the class flags of the old order, and its timing after global routing is unknown.
