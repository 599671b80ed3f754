r08: first placement to pass the early sign-off run
====================================================

This run was the first of the full RTL to pass the early sign-off run (sdc, constrained, exceptions and taps in both modes, 10.5 minutes).
It took the RTL after the queue manager and the encapsulator were reworked, which halved the netlist of r03, and the constraints as rewritten after r03.
Every clock meets setup at the slow corner with ideal clocks, 5% derates, 10% on the SRAM views and 3% setup uncertainty.

Size
----

================================ ===================
figure                           value
================================ ===================
cells after synthesis            133,530
registers after synthesis        35,130
cell area after synthesis        20,698 um2
cells after placement            147,082 (taps aside)
taps and end caps                8,416
cell area after placement        24,319 um2
SLVT share after placement       5.4%
placed utilization               50.9%
================================ ===================

Floorplan
---------

The core is sized as in r03, with 10% over the synthesized cell area for taps, clock tree and repair.

================================ =========================================
term                             value
================================ =========================================
cells, with 10%                  1.10 x 20,698 = 22,768 um2
scan flops                       2,560 um2
macros                           11,849 um2
core                             37,177 / 0.52 = 71,494 um2
core height                      sqrt(71,494 / 5) = 119.6, rounded up to 443 rows: 119.61 um
core width                       5 x 119.61 = 598.10 um
die, with 1.08 um margins        600.26 x 121.77 um
================================ =========================================

Timing
------

============ ======== ======================================================================
group        slack    path
============ ======== ======================================================================
clk_line     60.1 ps  ``u_registers/chec_count[176]`` to ``u_registers/chec_count[191]``
clk_queue    188 ps   ``u_queue_manager/u_admit/group_valid[0]`` to ``u_queue_manager/u_admit/trib_index[134]``
clk_sched    544 ps   ``u_encapsulator/taken_count[14]`` to ``u_scheduler/taken_q[14]``
clk_fabric   721 ps   ``ahb_hready`` to ``u_ahb_slave/state[0]``
reset        524 ps   ``rst_line_n`` to a reset synchronizer (941 ps bound)
bridge       557 ps   ``u_clock_reset/line_reset`` to ``u_register_bridge/u_core_reset_sync/stage1``
============ ======== ======================================================================

The line path is the saturating increment of a 16-bit error counter, a chain of OR2 cells through the count (about 45 ps a stage)::

  u_registers/chec_count[176]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   102.77
  _146248_/Y (OR2x2_ASAP7_75t_R)                                     691.30
  data required time                                                 870.93

The queue path runs from the admit stage's group valid bit through the tributary index select, 1,619 ps of 1,808 ps.
The scheduler's worst path is the line-to-scheduler crossing of the taken count, captured directly.
Worst hold slack with ideal clocks is 5.6 ps; hold is repaired after the clock tree.
Total negative slack is 0 in every group.

Scan
----

Eight chains: fabric 88 flops, line 4 x 6,436, queue 2 x 3,346, scheduler 2,598.
The widest net of the scan enable tree drives 48 pins.

Run time
--------

Synthesis took 28 s and gave the same netlist byte for byte on a second run.
The layout stages took 79 s on 8 threads.
