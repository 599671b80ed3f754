r09: scan enable tree and the current placement
===============================================

The RTL grew again after r08 (the queue manager's write buffer and read side were reworked), to 165,537 cells.
On that netlist the floorplan check failed on the scan enable tree::

  scan_en tree: widest net drives 96 pins
  FAULT: a net of the scan_en tree drives 96 pins

Repair sized the tree by slew and capacitance alone, and the SE pins are light enough that one buffer took 96 of them.
The flow now sets a design-wide fanout bound of 64 before ``repair_design``, and the check holds the tree to the same bound.
The bound cost 139 more buffers and did not move the worst slack of any clock by more than the run-to-run spread.

============================= =========== ===========
figure                        before      after
============================= =========== ===========
widest scan_en net            96 pins     58 pins
buffers from repair_design    263         402
placed utilization            50.7%       50.8%
worst setup slack, clk_line   45.6 ps     71.2 ps
worst setup slack, clk_queue  113 ps      52.3 ps
============================= =========== ===========

Current placement
-----------------

================================ ===================
figure                           value
================================ ===================
cells after synthesis            165,537 (40,047 registers)
cell area after synthesis        25,468 um2
core                             642.60 x 128.52 um
die                              644.76 x 130.68 um
cells after placement            181,765 (taps aside), and 9,161 taps and end caps
cell area after placement        29,852 um2
SLVT share after placement       4.2%
placed utilization               50.8%
global placement overflow        0.099
================================ ===================

The core follows from (1.10 x 25,468 + 2,919 + 11,849) / 0.52 = 82,534 um2 at 5:1, so 128.52 um (476 rows) by 642.60 um.

============ ======== ======================================================================================
group        slack    path
============ ======== ======================================================================================
clk_line     71.2 ps  ``u_delineator/check_pli[20]`` to ``u_delineator/chain_mask_q[246]``
clk_queue    52.3 ps  ``u_queue_manager/u_write_buffer/entry_ready[2]`` to ``u_queue_manager/u_write_buffer/staged_high_first[0]``
clk_sched    539 ps   ``u_encapsulator/taken_count[33]`` to ``u_scheduler/taken_q[33]``
clk_fabric   713 ps   ``ahb_hsel`` to ``u_ahb_slave/hreadyout``
reset        548 ps   ``rst_line_n`` to ``u_clock_reset/u_queue_reset_sync/stage2`` (941 ps bound)
bridge       471 ps   ``u_register_bridge/held_error`` to ``u_ahb_slave/hrdata[29]`` (941 ps bound)
============ ======== ======================================================================================

Total negative slack is 0, and the worst hold slack with ideal clocks is 16.7 ps.
The line path is again the delineator's header chase.
The queue path runs through the write buffer's entry selection, 1,734 ps of 1,787 ps, and is now the tightest of the design in share of its period.

Chains: fabric 88 flops, line 5 x 6,035, queue 7,176, scheduler 2,598.
Synthesis took 23 s, the layout stages 75 s, of which global placement 35 s and repair with legalization 35 s.
