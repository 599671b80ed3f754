r15: crossings held across the slower edges, and the first whole sign-off run
=============================================================================

Gate-level simulation
---------------------

Every gate-level run of the sign-off failed on r11 to r14, on the synthesized netlist as on the final one, with nothing delivered::

  run.test=delineation,seed=2.seed1.log: BENCH ERROR at 7580.232 ns (line cycle 8054): packet (93 bytes, tag tributary 1 serial 0 length 93) was never delivered
  run.test=workload,seed=1.seed1.log: BENCH ERROR at 6667.291 ns (line cycle 7084): egress rate 0.000 Gb/s is below 136.0

The simulation has no delays, and its divided clocks come from flip-flops, so ``clk_queue`` and ``clk_sched`` rise one step after ``clk_line`` at the same instant.
A queue or scheduler register then takes what a line register wrote on that edge, where the RTL and the silicon take the value from before it.
A walk of the RTL's register graph (Yosys, flattened) found the line-domain registers that queue and scheduler registers read: the queue manager's ingress lanes and data, the encapsulator's fetches and its slot and packet counts, and the configuration words.
The queue manager took two line cycles of lanes at each queue edge, the first from a register written between queue edges and the second straight from the ingress register, which changes at the queue edge itself, so the two halves came from different cycles in the netlist.

Each of these now changes only at a line edge on which the slower clock does not rise.
Lanes, data and fetches of both line cycles are written at the line edge between two queue edges (the second cycle's from the ingress register's input), the counts for the scheduler at every line edge but the scheduler's, with the next value, and a register access is decoded at a queue edge so that its configuration write falls one line cycle later.
An assertion on each interface checks the rule in every bench run.
The RTL results did not move: 14 of 17 bench items, ``bench_egress_gbps`` 136.000.
The synthesized netlist grew from 163,591 to 166,160 cells.

Layout
------

The same run repaired signal slew to 290 ps in place of the library's 320 ps, because the sign-off timing of r13 found 40 pins up to 353 ps that the flow's own reports did not show, and allowed 12% of cell growth in the floorplan in place of 10%, because r14 ended at 52.2% utilization.
``make srs-final`` on 8 threads took the RTL from synthesis to GDS in 10.6 minutes.

=================================== ================== ==================
figure                              r14                r15
=================================== ================== ==================
cells after synthesis               163,591            166,160
core                                653.45 x 130.68 um 661.50 x 132.30 um
die                                 655.61 x 132.84 um 663.66 x 134.46 um
utilization (own check)             52.2%              51.5%
SLVT share                          3.2%               2.3%
setup, slow (final stage's session) 61.6 ps            26.8 ps
hold, slow (final stage's session)  24.4 ps            19.2 ps
router markers                      0                  0
skew, line / queue / sched          344 / 35.8 / 27.8  48.8 / 38.9 / 15.5
crossing pairs, both modes          -34.2 to 33.6      -33.0 to 34.9
insertion, line / queue / sched     525 / 530 / 497    542 / 532 / 508
insertion, fabric                   86.2               90.8
scan shift, reset check             pass               pass
=================================== ================== ==================

The own skew check now lists the two divider flip-flops apart (both at 184.8 ps), since they are the sources of the divided clocks and are clocked at the hub by design; it fails when its patterns do not find exactly those two, which a wrong pattern showed::

  CLOCK SKEW FAIL: found 1 clock source registers for the patterns u_clock_reset/no_divider*/CLK u_clock_reset/sched_divider*/CLK

Insertion delay
---------------

A late clock path to the latest queue register at the slow corner, on the final SPEF::

  184.29  clock_trunk_3_buffer/Y            root mux 24 ps, four trunk stages of 21 to 52 ps
  252.52  u_clock_reset/queue_divider/QN    67.8 ps
  284.91  u_queue_bypass_mux/u_cell/Y       inverter 9.1 ps, mux 23.3 ps
  433.01  ...g_entry[0].u_gate/u_cell/GCLK  four tree levels
  532.23  ...g_entry[0].data_inverted[25]/CLK  two levels behind the clock gate

Two trials on copies of this placement gained nothing.
A trunk rule of four times the default width in place of two reached the dividers at 182.8 ps against 184.8 ps, because the trunk's delay lies in its buffers and their input slews rather than in the wire.
Copies of the clock gates with leaf clusters of 32 sinks gave a latest estimated arrival of 506 ps against 499 ps.
With the trunk, the dividers and the tree below them as they are, the limit of 420 ps would need the tree below each bypass mux in under 140 ps, against about 250 ps for a tree that spans the bank row at a clock slew of 60 ps.
Insertion delay stays open with these figures.

Sign-off
--------

``signoff run signoff/srs.toml -j 6 --record`` ran on this layout from 11:53, with a peak of about 16 GB in the command itself and one timing session at a time (25 to 45 minutes each at the slow corner).
It had not reached its verdict 4 hours and 44 minutes later, when it was stopped: the groups clocks, sdc, constrained, exceptions, routing, goals, levels, faults and record were still unjudged (the command was auditing the constraints of the shift session at the slow corner), so no verdict and no ``runs/signoff.csv`` exist for this layout.
The groups judged, with the figures of the failing items:

========== ====== ====================================================================================================
group      result figure or cause
========== ====== ====================================================================================================
lock       pass
design     pass   14 of 14
size       open   165,900 cells, buffers and ties aside, against 150,000
structure  pass   7 of 7, 24 unread AHB inputs listed
bench      open   14 of 17: calendar, single and review fail, as on every run since r11
coverage   open   needs every bench run to pass
mutants    open   needs every bench run to pass
equiv      pass   6 of 6, with scan_en and scan_mode at 0
rtl        pass   7 of 7
crossings  pass   7 of 7
grid       pass   7 of 7
gatesim    open   18 of 24: the same three runs fail on both netlists, from every start
lvs        pass   7 of 7, cells traced to their pins (the kit has no LVS deck)
placement  pass   4 of 4
drc        pass   3 of 3, on 188 of 938 windows drawn by the command
macros     pass   11 of 11
power      fail   162 mW; 4 of 5 items pass, and the fifth fails only because its pending row still stood
electrical open   35 pins over 320 ps at the slow corner in both modes (scan-enable tree), scan_in[0] unbuffered
parasitics pass   3 of 3
slack      fail   shift at the fast corner: hold -2.0 ps on 5 endpoints from scan_in[1], removal -2.8 ps on rst_line_n
corners    pass   11 of 11
ir         open   14.7% on VDD and 15.0% on VSS against 3%, at the 32x46 memories
========== ====== ====================================================================================================

Worst slack by session, in ps, from the command's reports (asynchronous checks included under hold):

======== ===================================================== ===========================
session  setup                                                 hold
======== ===================================================== ===========================
func SS  line +45.6, queue +156.0, sched +521.9, fabric +562.5 +18.9
func FF  +357.6                                                +2.5
func TT  +303.1                                                +11.2
shift SS +5,819.8                                              +8.6
shift FF +6,258.4                                              -2.8 (removal), -2.0 (hold)
shift TT +6,099.4                                              +9.7
======== ===================================================== ===========================

The slew misses are all on the scan-enable tree, for example::

  rebuffer1737/A                          0.320000    0.351251   -0.031251 (VIOLATED)
  u_queue_manager/u_write/g_bank[5].u_fifo/g_entry[2].u_gate/u_cell/SE    0.320000    0.329428   -0.009428 (VIOLATED)

An INVx1 repair inverter near the hub (``rebuffer1733``) drives 18 to 21 fF of that tree.
Both SDC files hold ``scan_en`` constant by case analysis, so the flow's timer computes no slew on the tree and its repair leaves it, while the sign-off judges the slew there.
The IR drop is local: half of all supply pins drop under 4 mV and 98.4% under 3%, and the worst are the supply pins of the extractor's three 32x46 memories (94 to 103 mV) and the encapsulator's (86 mV).
Their connection to the mesh has not been traced.
