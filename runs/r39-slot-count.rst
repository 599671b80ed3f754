r39: the next packet's slot freed at the frame start before it
==============================================================

The ``lengths`` run failed in its last phase: a backlog of 64-byte packets drained at one packet every 5.019 line cycles with its tributary requested in every line cycle, against the 4.5 of the line rate (design review DR-27 and DR-30).
The lengths kept up, and the limit was the four next-packet slots of the tributary.
A slot was freed only when the frame of its own packet started, and the packet granted into it could start no earlier than 19 to 23 line cycles later (run r35), while four frames of 64-byte packets take 18.

Fix
---

At a frame start the slot of the next packet is now freed as well when that packet has been fetched whole.
The fetch reads nothing more from such a slot, and the packet's length moves to a head register of the tributary, from which its own frame start takes it.
Five packets then share one turn of the slots, and five frames take 22 or 23 line cycles, which covers the turn.
The registers are a length and a valid bit for each of the 20 tributaries, 240 flip-flops, and nothing else was added.
The request-to-word latency stays at 12 line cycles, and the new logic is a 2-to-1 select ahead of the head length's tributary select and a 3-bit subtraction and compare on the way to ``slot_taken``.
A slot is freed ahead only at a frame start, so a tributary that has sent nothing since its packets were granted still holds four, as case 4 of the ``review`` run expects.
The specification derives the turn step by step (section Encapsulator) and the drain from it (section Length queue).

In the drain a grant now reaches its slot 9 to 12 line cycles after the frame start that freed it was decided, and the frame start of its packet is decided 10 to 14 line cycles after that.
The run's output on the RTL as committed::

  client 0: packets 11 to 64 of its backlog left in line cycles 40425 to 40749
  FIGURE backlog_drain_cycles_per_packet_three_quarters 6.000
  client 0: packets 11 to 64 of its backlog left in line cycles 41580 to 41823
  FIGURE backlog_drain_cycles_per_packet 4.500

Rules tried
-----------

The worktree held an earlier, uncommitted attempt with six slots and a lap bit on the slot indices.
It drained at 4.500, but it needs about 1,000 more flip-flops, a silent tributary holds six packets with it, so that case 4 of the ``review`` run fails, and ten ``calendar`` seeds that pass on the RTL before failed with it.
Six forms of the head register were built next, and the one that left the ``calendar`` seeds as they were was kept.
Each ran the ``lengths`` run with seed 3 and the ``calendar`` test on each of seeds 1 to 96 alone.
In the table, begun means that the head packet's fetch had begun when its slot was freed, and fetched whole that its last word had been fetched.

===================================================================== ===== ============= ====================================
head packet's slot freed                                              drain failing of 96 failing that pass on the RTL before
===================================================================== ===== ============= ====================================
at its own frame start (RTL before)                                   5.019 19            none
six slots instead of a head register                                  4.500 28            4, 7, 11, 29, 38, 47, 64, 69, 71, 78
a cycle after the frame start before, or later in a data frame, begun 4.685 24            4, 11, 29, 47, 71, 78
at the frame start before, or later in a data frame, begun            4.500 24            4, 11, 29, 47, 71, 78
at the frame start before, or at a later request in that frame, begun 4.500 21            4, 29
as above, fetched whole                                               4.500 20            4, 69
at the frame start before only, fetch begun                           4.500 20            4
at the frame start before only, fetched whole (kept)                  4.500 19            none
===================================================================== ===== ============= ====================================

The new failures are underruns of the kind that DR-47 describes.
With seed 4 and the fifth rule in the table, for example, tributary 8 had an empty ring until a grant 28 line cycles before a burst of its requests, started the frame at the burst with 5 of the 7 words fetched so far held, and its later words came back from busy read channels too late.
The rules that free a slot at more points grant sooner wherever a tributary's slots are full, which changes the order of later grants and fetches, and the order then decides which seeds underrun.
The kept rule frees the fewest slots ahead, because at a frame start the next packet is rarely fetched whole unless its packets are short and its tributary is requested steadily.
Counted over whole runs, it freed a slot ahead at 417 of the 979 frame starts of the ``lengths`` run, at 9 to 24 of 629 to 666 in the ``calendar`` test with seeds 2, 4 and 8, and at none of the 1,560 of the ``workload`` run.

Results
-------

====================================================== =================== ===================
figure                                                 RTL before          this run
====================================================== =================== ===================
drain, tributary requested in every line cycle         5.019 (bar 4.5)     4.500
drain, tributary requested in three cycles of four     6.000 (bar 6)       6.000
drain with ``lengths`` seeds 1 to 9                    5.019 to 5.074      4.500 on each
``calendar`` seeds 1 to 96 failing alone               19                  19, the same seeds
``calendar`` seeds 97 to 384 failing alone             73                  72 (seed 228 passes)
bench items passed (of 17)                             15                  16
flip-flops added                                                           240
====================================================== =================== ===================

The sign-off ran ``--only lock,design,bench -j 3`` on the committed RTL and pending list.
Lock, design and eleven of the twelve runs passed, and ``calendar`` fails at its seed 9 as before::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  OPEN  bench        16 of 17 items passed, 76 s
          fail run/test=calendar,seed=8: %Error: srs_encapsulator.sv:790: Assertion failed in srs_tb.dut.u_encapsulator: encapsulator underrun on tributary 9
  figures: ... bench_egress_gbps=136 ... bench_backlog_drain_cycles_per_packet_three_quarters=6 bench_backlog_drain_cycles_per_packet=4.5

The four-state reset check passed on the RTL.
The seed probes ran a Verilator build of the testbench with the bench's options and ``+period_ns=0.941176``, on a copy whose ``calendar`` test ran its own seed alone, and the traces and counts came from monitors added to copies of the RTL, none of which was kept.

Not run: synthesis, layout, equivalence, gate-level simulation, coverage and mutants.
Coverage and mutants wait for the ``calendar`` run, and the flip-flop count is taken from the RTL, not from a netlist.
The six-slot form ran the ``review`` run as well, the other forms only the two tests above.
