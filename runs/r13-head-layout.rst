r13: layout of the RTL as landed
================================

This run took the RTL of the landing (the queue manager with its sized completion and read queues, the encapsulator with the spare first-word entry and the later read of prefetched words, the AHB slave's first-cycle capture) through the whole flow with ``make srs-final`` on 6 threads, from synthesis to a filled, routed layout and its GDS, in about 7 minutes.
No script changed from r12; only the RTL did.
The own checks ran on the repaired database with the final SPEF and netlist (``make srs-own-checks CHECK_DB=build/srs/eco/srs.odb CHECK_SPEF=build/srs/final/srs.spef CHECK_NETLIST=build/srs/final/srs.v``).

Figures
-------

================================ ===============================================
figure                           value
================================ ===============================================
cells after synthesis            163,591 (46,621 registers)
core                             653.45 x 130.68 um
die                              655.61 x 132.84 um (87,092 um2)
setup, slow, final SPEF          87.7 ps (final stage's own session)
hold, slow, final SPEF           20.3 ps (final stage's own session)
router markers                   3, M4 spacing between back-to-back banks
utilization (own check)          52.6%, limit 52%
SLVT share (own check)           3.6%
================================ ===============================================

Clock figures of the own checks, in ps:

================== ========= =========== ===========================================
clock              skew      insertion   latest clock pin
================== ========= =========== ===========================================
``clk_line``       350.0     524.7       a register file of the encapsulator
``clk_queue``      34.0      520.7       a write queue register
``clk_sched``      19.5      490.7       a scheduler tag register
``clk_fabric``     0.7       85.8        an AHB read data register
================== ========= =========== ===========================================

The ``clk_line`` figure counts the two divider flip-flops, which are clocked at the hub at about 175 ps by design; the rest of the tree lies within 80 ps.
Every crossing pair among the three synchronous clocks lies within -38.8 to 37.7 ps, in the functional and in the shift mode.
The scan shift of the final netlist passes on all eight chains (0 mismatches), and the four-state reset simulation finds no unknown control output on the RTL or on the synthesized netlist.

What failed or was not run
--------------------------

Insertion misses 420 ps by 70 to 105 ps on the three synchronous clocks, and utilization misses 52% by 0.6 point, for the causes given in r11 and r12.
The three router markers come from the floorplan's bank pitch, which no route can mend.
No whole sign-off run was made on this layout.

Sign-off timing, in part
------------------------

``signoff run signoff/srs.toml --only slack,clocks,electrical,parasitics,corners -j 4`` ran on this layout for about 60 minutes and was stopped before its verdict, with three of the four timing sessions written (functional at the slow and fast corner, shift at the slow corner); shift at the fast corner was not reached.
The worst figures read from its reports, in ps:

==================== ========= ========
session              setup     hold
==================== ========= ========
functional, slow     89.4      20.2
functional, fast     632.6     6.6
shift, slow          6,119.5   20.2
==================== ========= ========

Capacitance is met in all three, but the slow sessions each list 40 pins over the slew limit of 320 ps, the worst at 353 ps on the inputs of repair buffers (``rebuffer2080/A``), which the flow's own reports had not shown; their cause is not yet known.
