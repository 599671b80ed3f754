r45 and r46: the die margin, the last repair round and the scan_mode synchronizer
=================================================================================

r41's die was 453 um2 over the goal of at most 132,000 um2 with its core at 51.0%, and a core two rows smaller (r43) did not route.
Of the die, 2,093 um2 lie in the margin of 1.08 um between core and die, which holds only the pins' shapes.
r46 halves that margin to 0.54 um with the core unchanged; r45 is the same RTL through the flow with the old margin, built beside it from an empty build folder.
Both ran ``make srs-final`` on 8 threads from the synthesized netlist of the merged RTL (264,335 cells), r45 on commit b531758 and r46 on commit dbe6e28 with the margin of commit 15708ec.

r45: the old margin again
-------------------------

Global route read +33.77 ps of setup and +15.32 ps of hold, with one track of overflow, the same figures as r44, which was built by the same flow from r41's database after global placement.
Its detailed routing was stopped at 851 violations after its seventh iteration, once r46 had routed, and r45 has no later figure.

r46: a margin of 0.54 um
------------------------

The floorplan stage gave a core of 807.35 x 161.46 um, as before, and a die of 808.43 x 162.54 um, 131,403 um2.
Global route read +14.06 ps of setup and +19.81 ps of hold with one track of overflow, on a placement that differs from r41's in every cell, since every coordinate moved.
Detailed routing ended with no violation in 23 minutes.

The repair stages on the routed database then read, with the flow's extraction at the slow corner in the functional mode (a probe run on each stage's database):

===================================== ================ =================================================
database                              setup            note
===================================== ================ =================================================
detailed routing                      -50.1 ps         64 ps below global route
after the hold rounds of shift and    -110.6 ps        the hold buffers' new wires crowd the encapsulator
the fast corner
last round (commit b531758)           -110.7 ps        65 endpoints; the faster layers for 8 late nets
                                                       were undone (one pin over its limit), and the
                                                       rounds stopped with setup too far from its target
                                                       for new wires to pay
last round with every gain taken      +1.1 ps          27 cells resized, 1 buffer; hold +20.2 ps
(commit 69c69fe)
final stage's own timing              +0.71 ps         hold +20.18 ps
===================================== ================ =================================================

The worst path before the repair ran from ``u_encapsulator/u_store/write_entry[228]`` to ``ring_copy[102]``: 285 um of wire for 219 um of distance through eight buffers and inverters, with the launching register clocked 67 ps after the capturing one.
A probe that took every gain from the stopped database reached +7.8 ps in its first round; the flow's last round now takes every gain (``tools/eco.tcl``), and from the hold rounds' database it reached +1.1 ps.

The own checks on r46's repaired database with the final SPEF and netlist:

====================== =================================================================================
check                  result
====================== =================================================================================
utilization            50.7% (322,632 standard cells with taps, 54,287 um2, and 11,849 um2 of macros on
                       130,355 um2 of core): PASS
SLVT share             7.4% (23,075 of 310,014 cells, taps aside): PASS
skew within domains    slow corner: line 68.6, queue 75.7, scheduler 36.9, fabric 1.2 ps; fast corner:
                       46.8, 47.8, 22.3 and 1.2 ps: PASS
crossing skew          func slow -66.4 to +33.7 ps, shift slow -56.5 to +25.8, func fast -58.9 to
                       +41.0, shift fast -58.0 to +41.4 ps over 14,200 pairs: PASS
insertion delay        slow corner: line 586.2, queue 554.1, scheduler 527.6, fabric 73.8 ps, ``clk_scan``
                       590.6 ps: FAIL, on the pending list
scan shift             every chain, no mismatch: PASS
four-state reset       PASS
divider phase          RTL: 142 edges, no mismatch; final netlist: 45 of 142 edges wrong: FAIL
====================== =================================================================================

The divider phase fault
-----------------------

The new divider phase check (``checks/divider_phase.py``) runs the same sequence on the RTL and a netlist: both resets held and released, the line reset alone, shift, and the fall of ``scan_mode``, checking both dividers before each edge.
On the synthesized netlist it passed.
On r46's final netlist the dividers kept toggling in shift and left it out of phase (the queue divider low and the scheduler divider high at the third edge after ``scan_mode`` fell, where both must rise).
The two flip-flops of the synchronizer that carries ``scan_mode`` to the dividers' hold were on a scan chain, so in shift they shifted chain data instead of holding the dividers, which the plan requires (the divided clocks restart aligned without a reset).
The flow now keeps that synchronizer off the chains with the dividers (``SCAN_EXCLUDE``, commit 8fea871), which needs a new layout, r47.

Sign-off pieces on r46
----------------------

Before the fault was found, the pieces ``size,structure,equiv,rtl,crossings,frozen`` and ``gatesim`` had started on r46; size (264,321 cells against 390,000), structure (7 of 7) and equiv (6 of 6) passed, and the rest were stopped for r47.
