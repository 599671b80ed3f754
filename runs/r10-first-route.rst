r10: first clock tree and route
===============================

This run took the placed database of r09's flow (core 642.60 x 128.52 um, 181,765 placed cells) through the new back-end stages for the first time, in a scratch build.
It showed that the flow reaches a routed, filled layout and a GDS in under ten minutes, and it found the three faults that r11 mends.

Clock structure
---------------

The line root mux drives a trunk of four ``BUFx12f`` cells on a rule of double width and spacing (M6 and M7) to the hub beside the dividers, and the hub net clocks the two dividers, the two shift delay cells and the root buffer of the line tree.
The first try built every tree with ``-clk_nets``, so that the gated nets had trees of their own.
The gated branches then came 80 to 140 ps after the free registers, because the tree builder does not balance a net that it is given against the gate that drives it::

  clk_line free          n  17125 min  161.9 mean  396.6 max  454.0
  clk_line gated         n  13060 min  468.4 mean  541.6 max  620.5

Built from the clock sources instead, with the trunk and the hub cells kept, the tree builder drives each gate early by the time behind it, and the gated and free registers of ``clk_line`` came within 2 ps of each other in mean.
The dividers, their inverters and the four muxes are sized up to ``SLVT`` cells, since every queue and scheduler register waits for them (180 ps from the hub to the queue mux at first, 121 ps after).

Results
-------

================================ =============================================
figure                           value
================================ =============================================
standard cells after fill         202,392 (1,301,622 fillers aside)
utilization                      52.0%
hold buffers                     9,312 (6,099 behind the tree, 3,213 at global route)
global route                     no overflow after 7 rounds, 7.2% of the die over 100%
router markers                   3 (M4 spacing between back-to-back banks)
setup WNS, slow, extracted       clk_line 44.2, clk_queue 95.9, clk_sched 554.9, clk_fabric 703.0 ps
hold, slow and fast, extracted   17.0 and 1.5 ps
insertion, extracted             clk_line 468, clk_queue 504, clk_sched 466, clk_fabric 110 ps
crossing skew, functional        line to queue 38 to 96 ps, queue to line -95 to -47 ps
clock pin slew, typical          136 ps at the registers beside the SRAMs
run time                         cts 35 s, repair 90 s, global route 80 s, detailed route 60 s, final 40 s
================================ =============================================

Causes
------

The SRAM clock pins were hung on the leaf of the nearest free register.
A bank's clock pin is 25 fF, and these leaves then drove the SRAM's pin and a long wire to it, which gave the 136 ps edge and the latest arrival of each tree (the bank at 504 ps, the register file at 468 ps).

Hold was repaired with both corners in one session.
There the divided clocks take the slow latency up to their dividers at the fast corner too, so the queue and scheduler trees looked about 50 ps later than they are, and every direct crossing from line to queue took hold cells.
The 9,312 hold cells put the utilization at the limit of 52%.

The three router markers lie between bank pairs B1 and B2, B3 and B4, and B5 and B6.
The floorplan steps the banks by their width rounded up to the site (16.740 um for 16.72 um), so two banks that stand back to back are 20 nm apart, and their M4 obstructions break the spacing rule.
No route can mend that.

Fixes taken into r11
--------------------

- Each SRAM gets a ``BUFx12f`` of its own beside its clock pin, fed from the net above the nearest free leaf.
- Hold at the fast corner is repaired in a stage of its own that reads the fast libraries alone (``fast_hold``), with a margin of 2 ps.
- The line tree's root waits behind buffers at the hub until its mean arrival meets that of the divided trees, measured after the tree.
- The routed layout is repaired on extracted wires before fill (``eco``).

The timing figures come from a fresh session that reads the written SPEF.
The final stage's own report after ``extract_parasitics`` showed clock latencies about 230 ps short and hold misses of up to 40 ps that are not there, so it now reads its SPEF back before reporting.

Not checked here: a sign-off run.
