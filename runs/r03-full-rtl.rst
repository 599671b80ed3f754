r03: first placement of the full RTL
====================================

This run took the RTL as it stood when every unit first compiled, from synthesis to the placed database with stitched scan chains.
Timing was met on every clock at the slow corner with ideal clocks, 5% derates and the setup uncertainty of the limits.
The netlist is 2.6 times the planned size, which sets the die.

Size
----

================================ ===================
figure                           value
================================ ===================
cells after synthesis            256,814
registers after synthesis        65,639
cells after placement            283,005 (taps aside)
taps and end caps                11,878
cell area after synthesis        40,090 um2
cell area after placement        46,878 um2
SLVT share after placement       6.1%
================================ ===================

The encapsulator holds 35,834 of the registers, 24,576 of them in the prefetched words of ``u_store`` (32 tributaries with three words each).
The queue manager holds 14,009.

Floorplan
---------

The core follows from 52% utilization of the cells, taps and buffers plus the macros.
The cell area of the netlist gets 10% for taps, clock tree and repair, and the scan flops add their own area (``SDFHx1`` is 0.0729 um2 larger than ``DFFHQNx1``).

================================ =========================================
term                             value
================================ =========================================
cells, with 10%                  1.10 x 40,090 = 44,099 um2
scan flops                       4,784 um2
macros                           8 x 16.72 x 84.0 + 6 x 6.08 x 16.8 = 11,849 um2
core                             60,732 / 0.52 = 116,792 um2
core height                      sqrt(116,792 / 5) = 152.8, rounded up to 567 rows: 153.09 um
core width                       5 x 153.09 = 765.50 um
die, with 1.08 um margins        767.66 x 155.25 um
================================ =========================================

The placed utilization came out at 50.4%.
The banks stand from the south edge as four facing pairs with 24 um pin channels, 229.8 um in all, centred on the strip.
The extractor's register files stand in a column from the north edge 24 um west of the banks, and the encapsulator's from the south edge 24 um east of them.

Timing
------

Worst setup slack by path group after placement:

============ ======== ==================================================================
group        slack    path
============ ======== ==================================================================
clk_line     29.6 ps  ``u_delineator/check_pli[122]`` to ``u_delineator/chain_mask_q[250]``
clk_queue    71.7 ps  ``u_queue_manager/u_read/entry_client[26]`` to ``u_queue_manager/bank_row[9]``
clk_sched    533 ps   ``u_encapsulator/u_fetch/packet_fetched[57]`` to ``u_scheduler/fetched_q[57]``
clk_fabric   729 ps   ``ahb_hready`` to ``u_ahb_slave/state[0]``
reset        240 ps   ``rst_line_n`` to ``u_clock_reset/u_queue_reset_sync/stage2`` (941 ps bound)
bridge       392 ps   ``u_clock_reset/line_reset`` to ``u_register_bridge/u_core_reset_sync/stage1``
============ ======== ==================================================================

The line path is the delineator's header chase, 18 cells from the checked PLI to the chase mask::

  u_delineator/check_pli[122]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)    100.76
  _392884_/Y (OR3x2_ASAP7_75t_L)       18 loads                  547.04
  u_delineator/chain_mask_q[250]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  850.26
  data required time                                             879.81

The queue path runs from a read entry's client through the region wrap compare to the bank row address, 1,715 ps of 1,786 ps.
The scheduler's worst path is a line-to-scheduler crossing, captured directly at one line period less the scheduler's uncertainty of 113 ps.

Scan
----

Eight chains: one on the fabric clock (88 flops), four on the line clock (12,082 each), two on the queue clock (6,442) and one on the scheduler clock (4,332).
The dividers stay plain, and the reset synchronizers keep their asynchronous flops.
The widest net of the scan enable tree drives 65 pins.

Run time
--------

Synthesis took 38 s.
The layout stages took 112 s together on 8 threads: floorplan 10 s, pins 5 s, grid 4 s, scan swap 4 s, global placement 46 s, stitching 3 s, repair and legalization 47 s.
The early sign-off run on this database took 17 minutes, most of it in the exceptions and constraints audit.

Not checked
-----------

Hold was not timed before the clock tree.
The early sign-off run failed its exceptions check on the constraints of that time: two exceptions had only a back reference as their reason, and four matched no path.
The constraints were rewritten before the next run (see the run table).
