r22: the encapsulator in a region of its own, beside its pins
==============================================================

r18 placed the RTL with the egress rings with +55.8 ps of setup, but after global routing it missed the line clock by 353.6 ps (TNS -32.2 ns), with all 19 worst endpoints in the encapsulator and 140% of routing demand at the east end of the bank row.
Its pipeline stages, the ring copy and the fill registers were spread along the strip, and two fifths of the egress pins lay under the bank row, far from the output registers.

The floorplan now gives the encapsulator an exclusive region during global placement, from the east end of the bank row (plus the macro halo) to the core's east edge, over the full height of the core.
Its two 32x46 memories stand mirrored (MY) just east of the last bank, flush with the south edge, so that their pins face the region.
The bank row's centre moved from 50% to 46% of the core width, so that the region holds the encapsulator at the plan's density.
The egress pins lie over the middle 80% of the region's south edge and the ingress pins over the middle 70% of the extractor's part of the north edge, each in bus order, highest bit first.
Hard placement blockages cover every macro's halo.
The placer's own buffering is off during global placement, because its buffers join no region and were pushed out of it, and the region is removed again before detailed placement.
The specification's floorplan section derives each of these figures.

Trials
------

Five trials ran from the RTL of commit a996658, each to global routing and repair, on 6 to 8 threads; their databases were not kept.

======== ========================================================= =============== ================================ =========== ================
trial    change against the one before                             placed setup    global route, after repair       TNS         over capacity
======== ========================================================= =============== ================================ =========== ================
r22a     one region, memories R0 24 um east of the banks, pins 50% +46.2 ps        -165.7 ps                        -6.9 ns     18% of the die, 158% peak
r22b     memories centred on the south edge                        not recorded    -258.7 ps                        -0.57 ns    158% peak
r22c     16 byte stripes in a 35 um band                           -404 ps         stopped                          -342 ns     not routed
r22d     memories MY at the region's west end, placer buffering off +37.8 ps       +21.2 ps                         0           13%, 134 to 140% peak
r22e     egress pins over 80% of the region's edge                 +45.4 ps        +29.1 ps, hold +15.0 ps          0           11%, 140% peak
======== ========================================================= =============== ================================ =========== ================

The worst paths of r22a show what the first region left: the remainder's tributary select crossed 503 um (detour 2.4), the fill registers fed the ring copy over 240 um from the queue manager's return words, and the memories' pins, facing away from the region, drew the routes round them::

  s2_remainder <- s1_trib                          length 503 um, detour 2.4
  u_fill/fill_data <- u_queue_manager/word_data    -43.7 ps, 240 um
  u_store/ring_copy <- u_fill/fill_data            -40.4 ps

In r22b the memories stood in the middle of the egress edge, and the output pipeline had to go round them (``out_data`` from ``s11_old_select``, detour 3.8).
r22c striped the rings by byte lane to shorten the ring copy, but the copy's select (``s6_read_trib``) then fanned out over 517 um through 874 ps of buffers, and the run was stopped after placement.
r22d mirrored the memories so that their pins face east into the region, and kept the placer's buffers out of the region, and r22e spread the egress pins so that the output registers need not crowd the middle of the edge.
r22e reached +29.1 ps of setup and +15.0 ps of hold after global routing and repair, with 11% of the die above what detailed routing can fill, and became the floorplan of the committed flow, with hard blockages over the macros' halos added afterwards.

No trial was taken through detailed routing to the end: r22e's detailed routing was running (1,022 violations after its fifth iteration) when its machine was shut down.

The layout r22
--------------

r22 ran ``make srs-final`` on 8 threads from commit e485fa3, the RTL of the linked length words (the queue manager's change of run r20) with the clock tree's hub moved to the middle of the divided registers, clock gate copies for clusters of 32 registers, a tree slew aim of 40 ps and the SRAM clock buffers fed two levels above the leaf.
It took 42 minutes from the start of synthesis to the GDS, 16 of them in detailed routing.

=================================== ==================== ==================== ===============================
stage                               setup, slow corner   hold                 other
=================================== ==================== ==================== ===============================
synthesis                           +4 ps (estimate)                          256,522 cells, 73,750 registers
detailed placement                  +30.9 ps             +7.0 ps              62,674 um2 with the macros
clock tree and repair               +21.3 ps             +12.5 ps             65,045 um2
global route, before repair         -67.0 ps
global route, after repair          +38.1 ps             +16.3 ps             no overflow; 12% of the die above what detailed routing fills, 134% at most
detailed route                                                                0 violations after the last iteration
repair, shift at the fast corner                         -35.6 ps before      363 hold buffers in two rounds
repair, shift at the slow corner                         -18.0 ps before      29 hold buffers
repair, function at the fast corner                      +5.1 ps
last repair round                   +27.4 ps             +18.9 ps
final                               +26.4 ps             +18.9 ps             66,454 um2 with the macros
=================================== ==================== ==================== ===============================

The core is 793.85 x 158.76 um and the die 796.01 x 160.92 um (128,094 um2, within the goal of 132,000).
The most crowded place after global routing, at 134% of what detailed routing can fill, lay near (223.4, 128.8) um, west of the bank row and outside the encapsulator's region.
The scan chains hold 90 (fabric), 4 x 13,023 or 13,022 (line), 9,441 and 9,440 (queue) and 2,678 (scheduler) flip-flops.

The own checks ran on the repaired database with the final SPEF and netlist (``make srs-own-checks``):

==================================== ===================================================== ========
check                                figure                                                verdict
==================================== ===================================================== ========
utilization                          52.7% (54,605 um2 of cells, 11,849 um2 of macros)      fail
SLVT share                           5.8%                                                  pass
skew within each domain, func        line 64.2, queue 38.6, scheduler 23.1, fabric 2.7 ps  pass
skew across crossing pairs, func     -24.9 to 28.5 ps over 12,681 pairs                    pass
skew across crossing pairs, shift    -25.4 to 37.9 ps                                      pass
insertion delay, func                line 555.9, queue 526.2, scheduler 503.3, fabric 100.3 ps  fail
insertion delay, shift               clk_scan 560.2 ps                                     fail
==================================== ===================================================== ========

The cells grew 16.2% from synthesis to the routed database against the 14% that sized the core, so the core was 0.7 points too small; the next run sizes it for 17%.
The scan shift check first stopped on chain 3, whose next scan input lay 17 buffers and delay cells behind a flop's output, one more than its search went; with the search taken to 64 levels it traced all eight chains.

The layouts r24 and r25
-----------------------

r24 ran from commit 0c56347, with the core sized for 17% of growth and the clock gate copies' nets renamed, since the routed netlist of r22 had a cell and a net of the same name, which the sign-off's netlist reader refused (its equivalence, RTL, structure and crossing checks stopped on it).
Its core was 801.95 x 160.38 um and its die 804.11 x 162.54 um (130,700 um2).
It routed with no violation and ended with +31.6 ps of setup and +13.9 ps of hold in the flow's own timing, and the own checks gave 51.9% utilization, 7.6% SLVT, skew within 65.7 ps in both modes at the slow corner and 44.6 ps at the fast corner, and insertion delays of 575.4, 555.4 and 521.6 ps (line, queue, scheduler), worse than r22's on the larger core.
Its databases were overwritten by a rebuild before its scan shift and reset checks ran, so those two have no result on r24.

r25 ran from commit d588acb, the RTL whose encapsulator serves fetches by deadline (run r21), on the flow of r24.
Synthesis gave 262,937 cells (54,388 um2), with the deadline logic from ``s3_consume`` to the fetch choice as the latest path, met by 1 ps at synthesis's estimate.

=================================== ==================== ==================== ===============================
stage                               setup, slow corner   hold                 other
=================================== ==================== ==================== ===============================
detailed placement                  +36.6 ps             +16.4 ps             63,864 um2 with the macros
clock tree and repair               +20.8 ps             +9.2 ps              65,576 um2
global route, before repair         -74.3 ps
global route, after repair          +18.7 ps             +12.6 ps             no overflow; 10% of the die above what detailed routing fills, 133% at most, near (491.3, 1.1) um
detailed route                                                                0 violations, 10 minutes
repair, shift at the fast corner                         -92.5 ps before      415 hold buffers in two rounds
repair, shift at the slow corner                         -29.7 ps before      2 hold buffers
repair, function at the fast corner                      +3.4 ps before       4 hold buffers
last repair round                   -50.1 ps before                           setup repaired on the routed wires
final                               +9.4 ps              +15.6 ps             66,912 um2 with the macros
=================================== ==================== ==================== ===============================

The core was 806.00 x 161.19 um and the die 808.16 x 163.35 um, 132,013 um2, 13 um2 over the goal of 132,000: the cells grew 15.8% from synthesis against the 17% that sized the core, so utilization reached only 51.5%.
The next run sizes the core for 16.5%.
The most crowded place after global routing lay at the encapsulator's memories on the south edge (133%).

The layout r26
--------------

r26 ran ``make srs-final`` on 8 threads from commit a46393c, the RTL of r25 with the core sized for 16.5% of growth and the tree stage of the four-structure comparison (run r23), whose options stay at the baseline.
It took 40 minutes from the netlist of r25 to the GDS, 19 of them in detailed routing.

=================================== ==================== ==================== ===============================
stage                               setup, slow corner   hold                 other
=================================== ==================== ==================== ===============================
detailed placement                  +30.9 ps             +16.4 ps             63,848 um2 with the macros
clock tree and repair               +23.7 ps             +8.8 ps              65,816 um2
global route, before repair         -21.4 ps             +7.5 ps
global route, after repair          +17.5 ps             +13.6 ps             no overflow; 10.4% of the die above what detailed routing fills, 133% at most, near (491.3, 2.3) um
detailed route                                                                0 violations after the ninth iteration
repair, shift at the fast corner                         -62.6 ps before      1,073 hold buffers in two rounds, 895 endpoints
repair, shift at the slow corner                         +7.0 ps
repair, function at the fast corner                      +3.5 ps before       9 hold buffers
last repair round                   -34.4 ps before      +16.5 ps             setup repaired on the routed wires
final                               +2.5 ps              +16.6 ps             67,567 um2 with the macros
=================================== ==================== ==================== ===============================

The core is 804.65 x 160.92 um and the die 806.81 x 163.08 um (131,575 um2, within the goal of 132,000).
The repair round in shift at the fast corner found 895 scan and register-bridge endpoints short of hold, against 278 in r25 and 319 in r22, and its 1,073 buffers took the cells to 17.4% above synthesis and utilization to 52.2%.
The three layouts of this RTL and its predecessor grew by 15.8% to 17.4%, so a core sized for a fixed growth cannot hold both 52% and the die goal, which 52% of this netlist leaves less than 0.3 points apart; the spread comes from the scan paths' hold in shift, which only the last repair rounds fix.
The most crowded place after global routing lay at the encapsulator's memories on the south edge.
