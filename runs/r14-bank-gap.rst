r14: back-to-back banks one site apart
======================================

Every route from r10 to r13 left three router markers, M4 spacing between the back-to-back banks B1 and B2, B3 and B4, and B5 and B6::

  violation type: Metal Spacing
    srcs: inst:u_queue_manager\/g_bank\[1\].u_bank\/u_macro inst:u_queue_manager\/g_bank\[2\].u_bank\/u_macro
    bbox = (270.3040, 1.1040) - (270.3240, 85.1040) on Layer M4

The floorplan stepped each bank by its width rounded up to the site, 16.740 um for a 16.72 um macro, so the M4 obstructions of two banks that stand back to back were 20 nm apart, below the M4 spacing of 24 nm.
The second bank of each pair now stands one more site to the east, 74 nm from its neighbour, which the floorplan check still takes as abutting.
The run took the RTL of r13 from synthesis to GDS with ``make srs-final`` on 6 threads in a scratch build, and the own checks ran on its repaired database with the final SPEF and netlist.

==================================== ============ ============
figure                               r13          r14
==================================== ============ ============
router markers                       3            0
setup, slow (final stage's session)  87.7 ps      61.6 ps
hold, slow (final stage's session)   20.3 ps      24.4 ps
utilization (own check)              52.6%        52.2%
SLVT share                           3.6%         3.2%
skew, clk_queue / clk_sched          34.0 / 19.5  35.8 / 27.8
crossing pairs, both modes           -38.8..37.7  -34.2..33.6
insertion, line / queue / sched      525 / 521 / 491   525 / 530 / 497
insertion, fabric                    85.8         86.2
scan shift, reset check              pass         pass
==================================== ============ ============

The core and die are unchanged (653.45 x 130.68 um core, 655.61 x 132.84 um die).
The ``clk_line`` skew figure of 344 ps again counts the two dividers at the hub.
Insertion and utilization still miss their limits, for the causes given in r11 and r12.
No sign-off run was made on this layout.
