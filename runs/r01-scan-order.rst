r01: scan chain order
=====================

The first placement ran on the RTL of that time, with the queue manager and the encapsulator still stubbed outside the project, so its timing says nothing about the design.
It showed that the stitched chains were not ordered by location.
Repair after stitching inserted over 20,000 buffers and took the placed utilization from 48% to 57%.

Diagnosis
---------

The slew report after stitching was led by scan inputs::

  u_register_bridge/line_address[4]$_SDFFE_PP0P_/SI  320.00 2135.24 -1815.24 (VIOLATED)
  u_delineator/g_state[1].offset[5]$_DFF_P_/SI       320.00 2114.57 -1794.57 (VIOLATED)

The hop from each flop to the next on its chain averaged 112 um, and 13,303 of 23,426 hops were over 50 um.
The stitch script sorted the flops by column and then sorted that list again by height, so the final order went by height across the whole strip.
The order is now by the serpentine key first and by column last, since the sort is stable.

Result
------

=========================== ========== =========
figure                      before     after
=========================== ========== =========
mean hop                    112 um     3.4 um
hops over 50 um             13,303     19
buffers from repair_design  20,589     303
placed utilization          57%        51%
=========================== ========== =========

The same run showed that the three stacked extractor register files had no supply.
Their M5 straps found no M6 strap to land on at a pitch of 21.6 um, and the grid check failed::

  [WARNING PSM-0039] Unconnected instance u_extractor\/g_memory[0].u_remainder\/u_macro/VDD
  [ERROR PSM-0069] Check connectivity failed on VDD.

The M6 straps now have a pitch of 10.8 um, so every 16.8 um register file is crossed by both nets.
