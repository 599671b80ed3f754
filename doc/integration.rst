Salween-SRS integration notes
=============================

Salween-SRS is one flat hard block, ``srs``, in ASAP7 with supply pins on M9 and signal routing on M1 to M7.
It lies as a strip of aspect 5:1 between the ODU demapper on its north edge and the mapper on its south edge, with the AHB, clock, reset and test pins on its west edge.
This document gives what the chip needs to place, supply and time it.
The function at the ports is given in the interface specification, and the design in the specification.

The figures below are those of run r61, the routed layout of the RTL of commit 71c4890 (r60's routed database, flow of commit fc51a58, taken on by the slew stage of commit 210c7aa), unless another run is named (``runs/r61-case-slew.rst``, ``runs/r60-write-queue-takes.rst``). r61 keeps r60's cells but one resized cell and one buffer behind ``scan_mode``, so its trees, skew, die and grid are r60's.
Its pins and supply grid follow the rules of r26 and r27 on a core sized from the current netlist, its clock tree and scan order are built as on r33, and a clock stage after detailed routing routes the slowest clock nets again on M6 and M7.
Every figure names its run, and the figures that change with the layout stand in tables.
Figures that rest on the SRAMs' typical-only timing views, their power figures or their abstracts are estimates and are marked so.

Outline
-------

The core is sized to 52% utilization on a 5:1 strip from the cell area after synthesis (``flow/floorplan.tcl``), with 13.5% allowed for growth and a margin of 0.54 um from core to die, and is then widened to the largest width whose die stays within 131,999 um2.
The outline therefore follows the netlist until it is frozen, and the specification's ceiling on the die is 132,000 um2, which r60 meets with 131,990 um2.

========================= ====================== ==============================
figure                    r60                    source
========================= ====================== ==============================
core                      809.62 x 161.73 um     floorplan stage
die                       810.70 x 162.81 um     floorplan stage
die area                  131,990 um2            sign-off goals
utilization               52.0%, routed          own check
bank row, x               258.0 to 487.9 um      routed DEF
========================= ====================== ==============================

The eight 256x128 banks (16.72 x 84.0 um each) stand in facing pairs at the centre of the strip, flush with the south core edge, with 24 um pin channels between the pairs.
The extractor's three 32x46 memories (6.08 x 16.8 um) stand in a column at the north core edge 24 um west of the bank row, and the encapsulator's three, mirrored so that their pins face east, in a column at the south core edge 4 um east of it.
The block routes signals on M1 to M7 and its supply mesh on M8 and M9, the kit's top layer, and its abstract obstructs every layer that it uses over the whole block, so chip signals pass around it.

Pins
----

The north and south pins are placed by ``flow/pins.tcl`` in a fixed order, evenly spread over a span of their edge, and the west pins by the pin placer of the layout flow, which chooses their order from the placed cells.

=================== ====== ===== ====== ============================================== =================== ========
ports               count  edge  layer  span along the edge                            span on r26's die   pitch
=================== ====== ===== ====== ============================================== =================== ========
ingress             134    north M5     middle 70% of the core from its west edge to   39.4 to 218.0 um    1.34 um
                                        the bank row
request and egress  140    south M5     middle 80% of the core from the bank row to    518.2 to 773.8 um   1.84 um
                                        its east edge
west                116    west  M4, M6 the whole edge                                 0 to 163.08 um
=================== ====== ===== ====== ============================================== =================== ========

The ingress group runs from west to east as ``ing_valid``, ``ing_trib[4:0]`` and ``ing_data[127:0]``, each bus from its highest bit, and lies over the delineator and extractor.
The request and egress group runs from west to east as ``egr_req_valid``, ``egr_req_trib[4:0]``, ``egr_valid``, ``egr_trib[4:0]`` and ``egr_data[127:0]``, each bus from its highest bit, and lies over the encapsulator east of the bank row.
The west group holds ``ahb_*``, ``clk_*``, ``rst_*`` and ``scan_*``.
Byte 0 of each word is bit [127:120] on both data buses.

Clocks
------

============== ======================== ============ =============== ================== ===========
SDC name       source                   period       setup / hold    insertion limit    skew limit
                                                     uncertainty
============== ======================== ============ =============== ================== ===========
``clk_line``   port ``clk_line``        0.941176 ns  28.2 / 10 ps    420 ps             80 ps
``clk_queue``  divide by 2 of clk_line  1.882353 ns  56.5 / 10 ps    420 ps             80 ps
``clk_sched``  divide by 4 of clk_line  3.764706 ns  112.9 / 10 ps   420 ps             80 ps
``clk_fabric`` port ``clk_fabric``      2.0 ns       60 / 10 ps      350 ps             80 ps
``clk_scan``   port ``clk_scan``, shift 10.0 ns      300 / 10 ps     420 ps             80 ps
============== ======================== ============ =============== ================== ===========

``clk_line`` enters on the west edge, passes its root scan mux at the west end, and runs on a trunk of ``BUFx16f`` buffers every 160 um on M6 and M7, at twice the default width and spacing, to the hub at the middle of the span of the queue and scheduler registers (x = 326.5 um on r26, over the west half of the bank row).
The hub drives the line tree, the two divider flip-flops and the shift legs of their bypass muxes, so the line, queue and scheduler trees share the trunk.
``clk_fabric`` passes its own root scan mux and drives a local tree at the west end.
``clk_fabric`` is asynchronous to the line clock, and every path between them passes the register bridge under a bound of one line period.

Every rising edge of ``clk_queue`` and ``clk_sched`` coincides with a rising edge of ``clk_line``, and every rising edge of ``clk_sched`` with one of ``clk_queue``.
The dividers are held at zero while the line reset is held and while ``scan_mode`` is high, and both divided clocks rise together at the first edge of ``clk_line`` after the hold ends.
That is the third rising edge of ``clk_line`` after ``rst_line_n`` rises or ``scan_mode`` falls, or the fourth when the first stage of the synchronizer resolves late.
No port is on a divided clock, so the chip sees only ``clk_line``, ``clk_fabric`` and ``clk_scan``.

Insertion delay, from the clock port to the latest register clock pin, on r60 with extracted parasitics (own checks ``insertion_delay`` at the slow corner and ``clock_skew`` at both corners):

============== ======== ========================= ========================== ========
clock          mode     slow corner               fast corner                limit
============== ======== ========================= ========================== ========
``clk_line``   func     584.3 ps (skew 69.3 ps)   411.7 ps (skew 54.6 ps)    420 ps
``clk_queue``  func     574.1 ps (skew 70.6 ps)   382.3 ps (skew 46.3 ps)    420 ps
``clk_sched``  func     520.4 ps (skew 31.5 ps)   340.3 ps (skew 18.7 ps)    420 ps
``clk_fabric`` func     125.7 ps (skew 1.2 ps)    82.7 ps (skew 1.0 ps)      350 ps
``clk_scan``   shift    588.3 ps                  414.3 ps                   420 ps
============== ======== ========================= ========================== ========

The fast corner's figures are the latest register arrivals that the skew check reports, since the insertion check reads the slow corner alone.
The three synchronous clocks miss the specification's 420 ps by 100 to 164 ps at the slow corner, which stays an open item; r58, the layout before, read 553.8, 528.9 and 501.9 ps, and four structures of the tree compared before routing (run r23) did not bring the estimate below 450 ps.
The dividers were clocked at 142.7 ps on r60 (the slow model's session of ``make srs-views``, on the flow's extraction).
The own check found 14,263 crossing register pairs between the three synchronous clocks on r60, within -44.8 to 33.5 ps in func and -53.9 to 42.9 ps in shift at the slow corner, and within -43.4 to 35.7 ps in func and -43.6 to 35.9 ps in shift at the fast corner, against 80 ps; the worst pairs of each mode and corner are listed in ``build/srs/checks/crossing_skew.rpt``.

Resets
------

================ ====================================== ======================================================
port             resets                                 release
================ ====================================== ======================================================
``rst_line_n``   line, queue and scheduler domains,     line domain out of reset at the 14th rising edge of
                 dividers, every register of the map    ``clk_line`` after the rise (15th at worst)
``rst_fabric_n`` AHB slave, fabric half of the bridge   at the second or third rising edge of ``clk_fabric``
================ ====================================== ======================================================

Both resets are asserted asynchronously and reach only reset synchronizers, under a bound of 941 ps from the pin with no hold check.
The block sequences the release of ``rst_line_n``. The dividers restart first, the queue and scheduler domains then see at least two of their own rising edges in reset, and the line domain is released last.
``clk_line`` and ``clk_fabric`` must run through the release.
The two resets can be applied in either order and alone.

A line reset alone empties every queue, returns every register of the map to its reset value, ends AHB transfers with ERROR, and leaves the fabric domain as it is.
A fabric reset alone abandons the AHB transfer in flight and leaves the line domain, its registers and its traffic as they are.
The interface specification gives the cycle-exact effects at the ports.
After scan shift both resets must be asserted before functional use.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers of the port's domain (the SDC's ``at_mean_arrival``), so the block's insertion delay cancels.
The chip must therefore launch into the block and capture from it with its own registers clocked at the block's mean arrival, that is with its tree balanced to the block's insertion delay.
The registers at each port are to be clocked within 30 ps of that mean, which the sign-off's clocks check judges; that check has not ended on a routed layout of this RTL.
Inputs are driven through ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF in both modes.

============ ================ ============ ============ ======== =========================================================
ports        clock            input delay  output delay inside   register at the port
============ ================ ============ ============ ======== =========================================================
ingress      ``clk_line``     0 to 400 ps               513 ps   ``u_delineator/in_valid_q``, ``in_trib_q``, ``in_data_q``
request      ``clk_line``     0 to 400 ps               513 ps   ``u_encapsulator/s1_valid``, ``s1_trib``
egress       ``clk_line``                  0 to 420 ps  493 ps   ``u_encapsulator/out_valid``, ``out_trib``, ``out_data``
AHB inputs   ``clk_fabric``   0 to 1000 ps              940 ps   ``u_ahb_slave`` state, address phase and held write data
AHB outputs  ``clk_fabric``                0 to 900 ps  1,040 ps ``u_ahb_slave/hreadyout``, ``hresp``, ``hrdata``
resets       none             941 ps bound              941 ps   reset synchronizers in ``u_clock_reset``, no hold check
scan, shift  ``clk_scan``     0 to 3000 ps 0 to 3000 ps 6,700 ps first and last flip-flop of each chain
============ ================ ============ ============ ======== =========================================================

The "inside" column is the period less the outside delay and the setup uncertainty, for example 941 - 400 - 28 = 513 ps for an ingress input, and for an output it runs from the register's clock pin, less that register's offset from the mean.
In functional mode ``scan_in`` is held low by case analysis and ``scan_out`` is bounded to 3 ns, and in shift mode every port is timed against ``clk_scan`` with 3 ns outside.
``scan_mode`` and ``scan_en`` are static in each mode and are held by case analysis, so the chip must hold them steady and glitch-free.

On r60 the sign-off's six timing sessions, both modes at the slow, typical and fast corners, met setup on every path, the port paths among them, with a worst slack of +22.3 ps in func at the slow corner (``u_encapsulator/u_fetch/choice[19]``), and met hold, by +3.7 ps at worst (a scan-in hop between store entries of the encapsulator at the fast corner); the worst port hold was +10.1 ps, ``ahb_haddr[7]`` in shift at the slow corner.
One pin broke the slew limit at the slow corner on r60, the D pin of the ``scan_mode`` synchronizer's first stage (332.1 ps against 320 ps). r61 repairs it in the flow, and its own timing sessions have no verdict (below); the five that ended on r61 read the same worst slacks as r60 within 1.2 ps.

Scan
----

Scan flip-flops (SDFH) replace the plain ones after the floorplan, and are stitched by location after the first global placement into eight chains.
Each clock domain gets one chain, the remaining chains go to the domains with the most flip-flops, and a domain's flip-flops are cut into chains of equal length along a serpentine through columns of 10 um from west to east.
After the clock tree is built, each chain is stitched again with the same flip-flops, leaf by leaf of the tree, so that its hops stay on one clock leaf wherever they can, and each ``scan_out`` is joined to the output net of its chain's new last flip-flop, which also drives that flip-flop's logic.
No chain crosses a clock domain or ends on the first stage of a synchronizer, and the dividers, the synchronizer of ``scan_mode`` that holds them and the reset synchronizers stay off the chains.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

====== ========== ================ ==========================
chain  domain     flip-flops       output against input
====== ========== ================ ==========================
0      fabric     91               inverted
1 to 3 line       13,238 each      not inverted
4      line       13,235           inverted
5, 6   queue      10,664 each      not inverted
7      scheduler  2,677            inverted
====== ========== ================ ==========================

The lengths come from the own scan shift check on r60, which shifted a pattern through every chain of the routed netlist with no mismatch.
The scan flip-flops have only an inverted output, so a chain inverts when it holds an odd number of them.

In shift, ``scan_mode`` and ``scan_en`` are high, both resets are held high (inactive), ``clk_line`` and ``clk_fabric`` are held low, and ``clk_scan`` runs at up to 100 MHz.
The root muxes pass ``clk_scan`` to the line and fabric trees, and the bypass muxes pass it to the queue and scheduler trees.
``scan_in`` changes after the falling edge of ``clk_scan``, each rising edge shifts every chain by one place, and ``scan_out`` is read before the next falling edge.
The dividers are held through shift and restart aligned when ``scan_mode`` falls.
Shift is the only test mode, and no capture mode is timed, so a capture cycle with ``scan_en`` low and ``scan_mode`` high is not supported.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).
Its supply pins are the M9 straps of the mesh, which run north to south over the whole core height.

====== ========== ======== ======================== ==============================
layer  direction  width    pitch of each net        role
====== ========== ======== ======================== ==============================
M9     vertical   1.6 um   10.8 um, VDD 3.2 um east block supply pins
M8     horizontal 1.6 um   10.8 um                  mesh, over every 32x46 memory
M7     vertical   0.544 um 21.6 um                  straps
M6     horizontal 0.288 um 10.8 um                  straps
M5     vertical   0.12 um  5.4 um                   straps, 2.16 um over banks
M1, M2 rows       0.018 um row pitch 0.54 um        rails
====== ========== ======== ======================== ==============================

The first M9 strap, one of ``VSS``, is centred 5.0 um east of the core's west edge, and each ``VDD`` strap stands 3.2 um east of a ``VSS`` strap, so r60 has 75 straps of each net (its sign-off's IR group).
Each 32x46 memory has M5 and M6 straps at 1.08 um and M7 straps at 2.16 um of its own, which reach the M8 straps above it.
The chip's grid must land on every M9 strap of both nets, because the block's drop was analysed with every M9 strap held at the supply.

IR drop
-------

The drops of the chip's grid and of the block's grid add, so the chip's budget for a rail at the block's cells is shared between the two levels.
The block's share is the specification's 3% of the supply per rail, counted from its M9 straps, and the chip's grid from its bumps to those straps must fit within the rest of the chip's budget.

================ =============================== ===============
figure           r60 sign-off (typical corner)   limit
================ =============================== ===============
drop on VDD      1.88% (13.2 mV), estimate       3%
drop on VSS      1.56% (10.9 mV), estimate       3%
power            185.0 mW, estimate              none
================ =============================== ===============

The power is that of the bench's sustained workload on the routed netlist of r60 with extracted parasitics, and it counts 5 mW on top of the typical-only view for each 256x128 bank and 1.5 mW for each 32x46 memory, as the specification asks, so the power and both drops are estimates.
The worst pins lie near the south core edge, at x = 392 um under the bank row on ``VDD`` and at the encapsulator's 32x46 memories, x = 501 um, on ``VSS``.
The drop with the chip's real bump pattern has not been analysed.

SRAM estimates
--------------

The block holds fourteen SRAM macros of the platform: eight ``fakeram_256x128`` banks and six ``fakeregfile_32x46`` two-port memories.
They have a typical-only timing view, an abstract (LEF) and no layout, and every figure that rests on them is an estimate:

- timing of every path into or out of an SRAM, with 10% derate on its cells against 5% elsewhere (clock-to-output 218 ps in the typical view, about 240 ps derated)
- power and IR drop, which add 5 mW per bank and 1.5 mW per 32x46 memory to their views
- the macros' outline and pins, 16.72 x 84.0 um and 6.08 x 16.8 um, and 11,849 um2 in all, taken from the abstracts
- the hand-off timing views of the block wherever an arc passes an SRAM

The hand-off GDS holds the SRAMs as empty cells, so their layouts must be merged at the chip level, and DRC and LVS inside them were not run.

Hand-off views
--------------

``make srs-views`` writes the views below into ``build/srs/views/`` from the final stage's database, DEF, netlist, SPEF and GDS, and then reads each of them back.

============================= ==============================================================================
file                          contents
============================= ==============================================================================
``srs.lef``                   abstract: outline, signal pins, ``VDD`` and ``VSS`` on their M9 straps, and every
                              layer from M1 to M9 obstructed over the whole block
``srs_slow.lib``              timing model at SS, 0.63 V, 100 C
``srs_typical.lib``           timing model at TT, 0.70 V, 25 C
``srs_fast.lib``              timing model at FF, 0.77 V, 0 C
``srs.v``                     routed netlist, without fill and decap cells
``srs.spef``                  parasitics extracted from the routed layout, for every corner
``srs.gds``                   layout, with the kit's cells as instances and the SRAMs as empty cells
``func.sdc``, ``shift.sdc``   the block's constraints in functional and shift mode, in ps
============================= ==============================================================================

Each timing model is one cell, ``srs``, with setup and hold arcs at the inputs, clock-to-output arcs at the outputs, and the minimum period, pulse width and clock tree delays of ``clk_line`` and ``clk_fabric``.
The models hold the functional mode only, so ``clk_scan`` has no arcs, and shift at the ports is given by the budgets of ``shift.sdc``.
Each is written in a session that loads its corner's libraries alone, because with several corners loaded the fast model takes the slow clock-to-output and hides hold at the chip level.
They are written from a copy of ``func.sdc`` without its ``set_driving_cell`` line, since the model would otherwise count that driver into every arc of each input, and the chip's own drivers are timed at the chip level.
Exceptions given with ``-to`` or ``-through`` are not carried into the models, so ``scan_out`` appears there as a plain output of its chain's clock, without the 3 ns bound and the hold exception that ``func.sdc`` gives it.
The ``area`` of the cell is the sum of the Liberty areas of its cells, not the outline, which the abstract's ``SIZE`` gives.

The platform has one set of extraction rules for ASAP7, so the final stage extracts once, and the one SPEF serves the slow, typical and fast corners.

Every figure of a model that rests on the SRAMs' typical-only views carries a Liberty comment that begins with ``estimate:``.
That marks the cell's area, which holds 11,502 um2 of SRAMs, any port with a path that starts or ends at an SRAM, and any clock whose earliest or latest clock pin is an SRAM's or whose worst path behind the minimum period passes an SRAM.
The abstract holds no figure from the SRAMs' abstracts, since its obstructions cover every layer over the whole block, and the SDC files mark the SRAM derates as estimates in their comments.

The read-back makes the target fail when a view cannot be used:

- OpenROAD reads the technology LEF, ``srs.lef`` and each model, links them under a wrapper with one instance of ``srs`` whose ports are the abstract's pins, and times it with every port at zero outside delay. Every signal pin must link, and a setup and a hold path must be timed. The slacks it prints test the views, not the block's timing.
- KLayout opens ``srs.gds``, which must have ``srs`` as its only top cell and a bounding box that lies within the DEF's die and covers its rows.

The views were last built from the final database of r61 with ``make srs-views``.
Every model linked all 390 signal pins, the GDS box equalled the die, 810.702 x 162.810 um, and the two SRAM cells were empty.
No port arc, clock tree delay or minimum period rested on an SRAM there, so only the area is marked as an estimate.
The read-back's slacks, with every port at zero outside delay, were -223.1 ps of setup and +65.9 ps of hold in the slow model; they test that the views can be used, not the block's timing.
An earlier GDS that was streamed with the DEF's placement blockages reached 0.896 um past the die at the banks and failed the read-back, so the GDS is streamed without them.

Clients and tributary IDs
-------------------------

``CLIENTS`` in ``srs_pkg`` is 20, the smallest accepted value, because synthesis at every value from 20 to 32 stays far above the planned size.
Tributary IDs stay five bits wide, so the chip can present IDs 20 to 31 on both ports.

================================ ==================================================================================
event                            handling
================================ ==================================================================================
ingress word with ID 20 to 31    discarded, and counted in BAD_IDS [15:0] while the ingress is enabled
request with ID 20 to 31         answered 12 line cycles later with ``egr_valid`` high, the ID on ``egr_trib`` and four idle frames, counted in BAD_IDS [31:16]
register entry 20 to 31          answered ERROR
map entry naming 20 to 31        not allowed, and its outcome is not specified
================================ ==================================================================================

The chip's calendar and demapper must therefore serve the block's twenty tributaries (SIZE reads 20), and the twelve slices carry the chip's 1.6 Tb/s at 136 Gb/s each.

Open items
----------

The block is not signed off, and every miss stands in ``signoff/pending`` with its figure.
Those that concern integration:

- Insertion delay misses 420 ps on the three synchronous clocks of r61, whose trees are r60's (584.3, 574.1 and 520.4 ps at the slow corner), and ``clk_scan`` reaches 588.3 ps in shift; these are also 18.5 to 45.2 ps over r58's. Skew within each domain meets 80 ps (70.6 ps within the queue domain at the slow corner), and the crossing pairs stay within -53.9 to +42.9 ps.
- Packets that fit their queues can still be refused at a word in traffic of random lengths, which the interface specification states (Ingress); two seeds of the bench's write room case at 20 clients and one backlogged seed at 32 clients show it.
- The sign-off of r61 ran in pieces (``runs/r61-case-slew.rst``). Gate-level simulation, LVS, DRC (on a draw of windows), routing rules, RTL match, structure, crossings, equivalence, placement, macros and grid passed. The timing groups have no verdict on r61, since the functional session at the slow corner was killed for memory; the five other sessions met setup and hold. The slew miss of r60 at the ``scan_mode`` synchronizer is repaired by the flow and has no sign-off reading yet. Power and IR drop were read on r60 (185.0 mW, 1.88%), and the clocks, sdc, constrained and exceptions audits had not ended on the routed layout of r61 at this record.
- The synthesized netlist of the current RTL has 270,204 cells at 20 clients, buffers and ties aside, against the requirements' estimate of about 50,000 and a size bar of 75,000, a miss that the encapsulator's prefetched words in flip-flops and the queue manager's buffers set.
- The hand-off views have only been read back, not yet used in a chip-level run, and the drop with the chip's bumps has not been analysed.
