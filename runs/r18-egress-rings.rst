r18: prefetch rings in stream order, four next-packet slots, six lengths a client
=================================================================================

Three of the twelve bench runs failed on the RTL of r17, all in the egress path, and this run changes the RTL to pass them, then takes the larger netlist into layout.

``calendar`` (seed 8) stopped on the encapsulator's underrun assertion when tributary 5 was requested in every line cycle after a long pause.
Each tributary held one first word and a ring of three, and a refill took about 12 line cycles from the stream's read that freed its entry to a usable word, so a tributary could take about a third of the line rate.
``single`` (seed 5) sent one 64-byte packet in 17 line cycles against one in 6: the next packet's first word was fetched only after the frame before it had started, and two next-packet slots could not cover the 20 to 22 line cycles from a frame start to that word.
Probing ``single`` further showed a second limit behind the first: once a client's backlog passed its length queue of three, its lengths came from length-word reads that follow one another at one every eight line cycles, the scheduler then granted it every other scheduler cycle, and the backlog never drained.
``review`` (seed 12) stopped in case 1 on a read channel queue of 8, and, once that queue held 12, on its own drain loop, which counted idle time from the last delivery before the case.

The changes, in the order of the commits:

- At most 12 encapsulator fetches wait for a bank, and each channel's read queue holds 12.
- A packet that starts in the ingress word where its tributary's previous packet ends is accepted only if both go to one client (``review`` with seed 40 put three words on one bank's write queue in one cycle after an ingress map change).
- The testbench's drain counts its idle time from its own start.
- Each tributary keeps a ring of 12 words in stream order, fetched in slot order as soon as the ring has room, and starts a frame once its next packet's first word is held. The ring is read in stage 7, a place is freed in stage 3, and a generation bit in each fetch's tag keeps a late word from counting as a new one. The scheduler keeps four slots a tributary, and the queue manager six lengths a client.
- Fetches of tributaries requested in the last seven line cycles with rings under two thirds full go first, then rings under a third full, in turn above and below the last tributary served.
- The layout attempts below moved the ring read to a copy of the requesting tributary's ring in stage 6, wrote returned words from a copy of the fill registers for each group of five tributaries, and wrote the remainder from stage 9.

Bench and synthesis
-------------------

The bench (Verilator, one build of each RTL, every configured run) before and after, with some runs outside the configured seeds:

=============================== ================================ =====================================
run                             r17's RTL                        commit a996658
=============================== ================================ =====================================
configured runs passing         9 of 12                          12 of 12
``single`` seed 5               5,820 idle frames, 176 packets   0 idle frames, 500 packets
``workload`` seed 1             136.000 Gb/s                     136.000 Gb/s
``review`` seed 40              stops in case 5                  pass
``calendar`` seeds 1, 4, 6      not run                          pass
``calendar`` seeds 2, 3, 5      not run                          underrun on tributary 5 near 3.1 us
=============================== ================================ =====================================

Two other orders of the fetch classes were tried and dropped: serving only tributaries requested in the last two cycles first made seven of nine calendar seeds fail in the random phase, and serving any burst first in addition to the chosen classes made eight of nine fail.
``signoff run --only lock,design,bench,coverage,mutants`` on commit a7a8955 passed bench and coverage (their only failures were the stale pending rows) and left mutants open at 21 of 30 over all modules (bar 26) and 16 of 20 in control logic (bar 14), in 1,347 s.
The landing checks on a clean clone with the RTL of commit a996658 gave the same bench, coverage and mutant results, the mutants in 814 s.
New checks in the wfq, remap, lengths and reset tests then caught six of the nine survivors (the tributary round-robin order, a clock mux select and a delay cell in the clock unit stay uncaught, since nothing at the ports depends on them in simulation), and the mutation check rose to 27 of 30 over all modules and 17 of 20 in control logic.

Synthesis grew from 166,160 cells to 234,768 with the rings (70,065 registers), to 265,539 with the first ring copy, and to 252,023 with the copy's bypass decoded once a place (73,220 registers, 53,230 um2), with the clock met by synthesis's estimate at every step.

Layout
------

The first three layouts ran from the RTL of three intermediate commits and were stopped once global routing had shown the cause:

========= ================================ ============================== ==========================================
attempt   RTL                              placed setup                   global route
========= ================================ ============================== ==========================================
r18a      rings, one-cycle read            +36.4 ps                       -132.7 ps, remainder write choice to the 32x46 memories
r18b      remainder written from stage 9   +34.2 ps                       -259.7 ps, the read of one word out of 240; -134.1 ps, fill registers to the rings
r18c      ring copy, group fill copies     -53.2 ps                       stopped on congestion (GRT-0116) along x = 540 um, at the east end of the bank row
========= ================================ ============================== ==========================================

The worst paths of r18b, from global route's failing-path table, show the cause: the read crossed 213 um of wire with a detour of 2.9 on 7 buffers and 7 gates, and each fill register drove every ring over 155 um with 4 buffers::

  s7_read_trib -> s8_body_word   -259.7 ps  logic 339.2  buffer 243.9  wire 475.7  length 213.23 um
  fill_data -> g_entry[9].word   -134.1 ps  logic 118.1  buffer 443.7  wire 334.8  length 155.40 um

The fourth layout, r18, ran from commit a996658 with ``make srs-final`` on 8 threads and the flow's settings of r17.
The floorplan grew with the netlist to a core of 789.80 x 157.95 um (41,728 um2 of cells and 5,337 um2 of scan twins before growth), and placement met the clocks with +55.8 ps at 49.7% utilization.
After the clock tree the repair round left +22.6 ps of setup and +9.5 ps of hold.
Global routing finished without overflow, with 10.9% of the die above what detailed routing can fill (140% at the tightest place, near (537, 9) um at the east end of the bank row), and its timing missed by 1,390 ps before repair (476 slew violations on nets that the routes had stretched) and by 353.6 ps after it, with a TNS of 32.2 ns::

  u_encapsulator/out_data            from s11_scrambled_sequence  -353.6 ps
  u_encapsulator/s11_scrambled_...   from s11_scrambled_sequence  -301.6 ps
  u_store/ring_copy                  from u_fill/fill_data        -214.3 ps
  u_store/group_data                 from u_fill/fill_data        -207.9 ps
  u_encapsulator/s6_trib             from s5_trib                 -148.5 ps
  u_encapsulator/s8_old_word         from s7_recent               -107.5 ps

All 19 of the worst endpoints lie in the encapsulator: with 30,720 ring registers it spreads over a much larger part of the strip than before, so its pipeline stages, the ring copy and the fill registers sit far apart, and the routes across the east end of the bank row detour.
The floorplan gives the encapsulator no region of its own, and the next run must place the rings, their copy and the output pipeline as one block above the egress pins, with the fill registers between the bank row and the rings.

=========================== ============== ================
figure                      r17            r18
=========================== ============== ================
RTL                         705fb3a        a996658
cells after synthesis       166,160        252,023
registers                   47,202         73,220
core                        664.25 x 132.84 789.80 x 157.95
setup after placement       +48.0 ps       +55.8 ps
setup after global route    +29.4 ps       -353.6 ps
routed                      yes            no
=========================== ============== ================

Detailed routing was stopped after 34 minutes, still in its fifth iteration with about 6,000 violations left (r17 had finished in 17 minutes), because the timing after global routing already showed the cause.
Not run on r18: the rest of detailed routing, the own checks and the sign-off's layout groups. Gate-level simulation has not run on either netlist of the current RTL.
