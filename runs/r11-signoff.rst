r11: routed layout and the first whole sign-off run
===================================================

This run took the current RTL (156,458 cells after synthesis, 45,620 registers, with the queue manager's per-bank write queues) from synthesis to a filled, routed layout and its GDS in 7.4 minutes on 8 threads, and then through one whole sign-off run.
It carries the fixes of r10: a buffer of its own for each SRAM clock pin, hold at the fast corner in a session of its own, the line tree's root held back at the hub, and a repair on extracted wires.

Die
---

================================ =========================================
figure                           value
================================ =========================================
core                             645.30 x 129.06 um (83,282 um2)
die                              647.46 x 131.22 um (84,960 um2)
standard cells, fill aside       189,935 (31,474 um2), and 1,311,919 fillers
utilization                      52.0% (own check: over its limit of 52%)
SLVT share                       4.0%
================================ =========================================

Stages
------

Setup and hold are at the slow corner unless named, by placement estimates up to the global route, on global routes there, and on the SPEF of the final layout read in a fresh session at the end.

============== ======== ======== ============ ============================================
stage          setup    hold     time         notes
============== ======== ======== ============ ============================================
detail_place   47.8     16.7     32 s         ideal clocks
cts            24.0     -69.5    53 s         trunk of 4 ``BUFx16f``, hub at 142 ps; 6 buffers hold the line root back
cts_repair     25.7     10.1     43 s         791 hold buffers
fast_hold               4.0 (FF) 24 s         4,507 hold buffers at the fast corner, from -33.4 ps
global_route   80.3     14.4     44 s         no overflow; 7.6% of the die over 100%, 438 hold buffers
detail_route                     88 s         3 markers (bank spacing, see below)
eco            92.3     15.5     13 s         nothing left to repair
final          92.4     15.5     9 s          GDS in 45 s more
============== ======== ======== ============ ============================================

Worst setup slack by clock on the final SPEF: ``clk_line`` 92.4 ps, ``clk_queue`` 198.0 ps, ``clk_sched`` 435.1 ps, ``clk_fabric`` 744.2 ps, total negative slack 0.
At the fast corner hold misses by 7.6 ps (``clk_queue``) and 4.8 ps (``clk_line``), since the repair on extracted wires ran at the slow corner only.
In shift, hold misses by up to 329 ps on the paths from the AHB slave to the register bridge and the AHB outputs, which r12 found and mends.

Clock trees
-----------

Figures of the own checks on the final SPEF, in ps.
The earliest register of ``clk_line`` is a divider at the hub (178.6 ps), which the within-tree figure counts.

================== ============ ============ =====================================
clock              skew         insertion    latest register
================== ============ ============ =====================================
``clk_line``       403.5        582.1        an extractor register file (``rclk``)
``clk_queue``      44.4         546.3        a write queue register
``clk_sched``      22.2         498.9        a scheduler tag register
``clk_fabric``     1.2          100.8        an AHB read data register
``clk_scan``                    586.3
================== ============ ============ =====================================

================== ===================== =====================
crossing           functional            shift
================== ===================== =====================
line to queue      -64.5 to -24.4        -105.9 to -65.7
line to scheduler  -80.9 to -47.2        -121.8 to -88.1
queue to line      28.8 to 52.7          70.2 to 94.1
queue to scheduler -31.2 to -16.5        -30.8 to -16.0
scheduler to line  46.7 to 72.1          87.6 to 113.0
================== ===================== =====================

The hold-back at the hub was sized on placement estimates with a bias of 30 ps, and overshot: extraction moved the line tree about 20 ps for each waiting buffer where the estimate gave 10.
The shift legs reach the bypass muxes about 40 ps before the dividers do, so the shift crossings stand 40 ps further from zero than the functional ones.
Before the hold-back (one buffer, the netlist of 07:50) the same checks read 27 to 98 ps from line to queue in functional mode and -16 to 55 ps in shift.

Insertion misses its limit of 420 ps on every synchronous clock.
The hub is reached at 142 ps (root mux 27 ps, three trunk stages of about 40 ps), the divider, its inverter and the bypass mux take another 110 to 120 ps, and the queue tree about 200 ps below its mux, so the queue registers stand near 470 ps, and the line tree is balanced to them.

The scan shift of the final netlist passes on all eight chains, and the four-state reset simulation passes on the RTL and on the synthesized netlist.

Router markers
--------------

Three markers remain after every route: M4 spacing between the back-to-back banks B1 and B2, B3 and B4, and B5 and B6.
The floorplan steps the banks by their width rounded up to the site (16.740 um for 16.72 um), so those pairs stand 20 nm apart and their M4 obstructions break the spacing rule.
The floorplan must either abut those pairs or part them by the M4 spacing at least; no route can mend it.

Names
-----

A first sign-off attempt on this layout stopped in ``equiv`` and ``crossings``, because Yosys refused the written netlist: the new trunk, tree-root and SRAM clock cells were named like their output nets.
The cells now carry a ``_buffer`` suffix, and the layout was built again before the run below.

Sign-off
--------

``signoff run signoff/srs.toml -j 4`` started at 08:10 on this layout and was still in the DRC windows and the slow-corner timing 72 minutes later, when this record was written, so it has no verdict here yet.
Memory stayed under 25 GB.
The checks done by then:

============ ======== ==================================================================================
check        result   figure or cause
============ ======== ==================================================================================
lock         pass
design       pass     14 of 14
size         fail     156,220 cells against at most 150,000 (1.5 x 100,000 planned)
structure    fail     24 unread inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``) not listed
bench        fail     8 of 16: completion queue overflow, encapsulator underrun, reads waiting on a channel
coverage     error    the workload run fails on the RTL
mutants      error    the workload run fails with no mutant on
equiv        pass     6 of 6, with ``scan_en`` and ``scan_mode`` at 0
rtl          pass     7 of 7
lvs          pass     7 of 7
placement    pass     4 of 4
gatesim      fail     0 of 22, on the synthesized netlist as on the final one
crossings    fail     105 crossings with no entry in the configuration
power, ir    error    the workload fails on the final netlist (egress rate 0 Gb/s)
antenna      N/A      the kit has no antenna rules
============ ======== ==================================================================================

The timing reports already written show the shift-mode hold fault that r12 mends, at the slow corner::

  u_register_bridge/u_request_sync/stage1$_DFF_P_ (VIOLATED) -0.3963
  u_register_bridge/line_wdata[0]$_SDFFE_PP0P_ (VIOLATED) -0.3703

Functional hold at the fast corner reads 54.6 ps there, and setup 683 ps.
The routing check will find the three bank-spacing markers.
