r48 to r51: the register bridge's hold pad, and the tracks kept back for detailed routing
=======================================================================================

These runs were built on a new machine from an empty build folder, with ``make`` from the committed files of each commit named, the layout on the thread count named.
Synthesis gave the same 264,335 cells as before.

r48: r47 again
--------------

r48 is the flow of commit 72efbba, which keeps the ``scan_mode`` synchronizer off the scan chains, built through global route on 8 threads.
Global route read +29.66 ps of setup and +16.51 ps of hold with one track of overflow, the figures of r47, so the flow repeats exactly on this machine.
Its detailed routing was not run again, since r47 had ended it with 8,339 violations.

The register bridge's hold pad (commit 728935a)
-----------------------------------------------

r46's sign-off missed hold in shift at the fast corner by 8.9 ps at the register bridge, where the repair of that mode pads hold by 20 ps against the gap between the flow's extraction and the sign-off's (``runs/r46-signoff.rst``).
A probe on r48's placement in shift at the fast corner read the hold path to ``u_register_bridge/u_request_sync/stage1`` with 10 ps of clock uncertainty and a slack of +33.12 ps, and with the pad of 20 ps set on its clock pin 20 ps of uncertainty and +23.12 ps: an uncertainty set on a pin takes the place of its clock's instead of adding to it, so the pad of 20 ps had added 10.
Two changes follow:

- The pad is now added to the clock's own hold uncertainty (``flow/hold_gap.tcl``), which the stage reads from a path, and the stage fails when the worst slack of the padded registers does not move by the pad. A copy of the script with the old semantics failed there on r49's global route (-1.97 to -11.97 ps, not by 20). The repair before routing (``shift_hold``) pads the bridge as well, so that most of its delay cells are placed before routing.
- The last repair round, in the functional mode at the slow corner with every gain taken, leaves the hold buffers in front of the bridge's registers and the nets at their clock pins as they are, and fails if one changed its cell. On r41, without that round, hold in shift at the fast corner held at the bridge; on r46, with it, the sign-off read -8.9 ps there.

r49: the hold pad
-----------------

r49 is the flow of commit 728935a on 8 threads.
The repair in shift at the fast corner before routing padded 73 clock pins of the bridge and put in 1,093 hold buffers (r48: 1,067).
Global route read +31.77 ps of setup and +17.26 ps of hold with one track of overflow.
Detailed routing then converged as slowly as r47's, with 165,469, 98,442, 31,348, 26,560 and 23,067 violations after its first five iterations, and was stopped there.
Of the violations that its report held when it was stopped, 9,488 of 11,534 lay between x = 600 and 750 um and y = 100 and 130 um, in the upper middle of the encapsulator's part of the core, where the cells take 68% of the area (65% at y = 30 to 60 um, 57% in the west).

Global route had read only one track of overflow there, so its guides had used every track.
Three probes routed r49's placement globally again with tracks kept back:

=============================================== ==========================================
tracks kept back                                overflow against the tracks left
=============================================== ==========================================
M2 0.25, M3 0.15, M4 to M7 0.1                  1,986 tracks, no edge short of its real tracks
M2 0.4, M3 0.3, M4 to M7 0.2                    64,649 tracks
M2 0.5, M3 0.4, M4 to M7 0.3                    243,317 tracks
=============================================== ==========================================

Two layouts then ran side by side on 7 threads each, from global placement.

r50: a lower placement density
------------------------------

r50 set the placement density to 0.56 in place of 0.62.
It spread the west of the core (57% to 44% in the sample above) but left the encapsulator at 65%, since that region holds 52% at global placement and grows with the tree and repairs.
Global route read +27.81 ps of setup and +18.10 ps of hold with one track of overflow, and the same probe as above read 2,022 tracks over the tracks left.
Detailed routing ended after 25 minutes with 181 violations, and the first repair stage stopped on 38 extraction faults (RCX-0577).

r51: tracks kept back (commit d2a9d0e)
--------------------------------------

r51 kept back a share of each layer's tracks in global routing and in the global placement's routability passes (M2 0.25, M3 0.15, M4 to M7 0.1; ``GR_LAYER_ADJUSTMENT``), with the placement density unchanged.
Global route read +7.20 ps of setup and +14.55 ps of hold, with 496 tracks over the tracks left and two edges short of their real tracks.
Detailed routing converged from the second iteration on (124,137, 17,375, 4,204 violations) and ended with no violation in 20 minutes.
The repair stages on the routed database read, on the flow's extraction:

========================================== ======================= =================================================
stage                                      setup                   hold
========================================== ======================= =================================================
shift, fast corner (bridge padded)         +6,153.5 ps             -53.5 ps routed, +5.1 ps after three rounds
shift, slow corner                         +5,637.6 ps             -16.9 ps routed, +5.3 ps after one round
functional, fast corner                    +219.0 ps               +5.0 ps, no round needed
functional, slow corner, every gain taken  -19.3 ps routed,        +15.0 ps; 94 hold buffers and 16 clock nets of
                                           +0.65 ps after a round  the bridge kept, none changed
final stage's own timing                   +0.53 ps, no TNS        +15.06 ps
========================================== ======================= =================================================

The flow now takes these shares and 7 threads (commit d2a9d0e), so that ``make`` rebuilds r51.

r51's own checks
----------------

``make srs-own-checks`` on r51's repaired database, final SPEF and netlist:

=============================== ====== ==========================================================================
check                           result figures
=============================== ====== ==========================================================================
utilization                     PASS   51.0% against 52%
SLVT share                      PASS   8.6% (26,070 of 304,139 cells)
skew, functional, slow corner   FAIL   line 109.3 ps, queue 81.8, scheduler 43.3, fabric 1.0 (limit 80)
skew, functional, fast corner   FAIL   line 87.3 ps, queue 61.5, scheduler 25.9, fabric 1.3
skew, shift, slow and fast      FAIL   the same trees under ``clk_scan``: 109.3 and 87.3 ps on the line tree
crossing pairs, both modes      PASS   56,800 register pairs over the four sessions, -55.1 to +55.7 ps
insertion delay                 FAIL   line 590.0, queue 569.9, scheduler 542.6, fabric 71.8 ps; ``clk_scan``
                                       594.8 ps (r46: 586.2, 554.1, 527.6, 73.8 and 590.6)
scan shift                      PASS   8 chains of 90 to 13,173 flip-flops, no mismatch
four-state reset                PASS   no unknown control in the RTL or the netlist
divider phase                   PASS   142 edges on the RTL and on the final netlist, no mismatch
=============================== ====== ==========================================================================

The divider phase check, which failed on r46's final netlist (45 of 142 edges), passes on r51's: with the ``scan_mode`` synchronizer off the chains the dividers rest through shift.
Skew within the line domain is new: r46 read 68.6 ps at the slow corner.
The latest line register is ``u_encapsulator/u_store/g_trib[16].g_entry[1].word[1]`` at 590.0 ps, the earliest 480.7 ps; the extraction of the last repair round warned that a clock leaf of ``g_trib[16].g_entry[3]`` touched another net's metal before that round's routing, which ended with no violation.
The tree's figures at placement (``make srs-clock-paths``) are the same on the tree stage's database and on the repaired one, so the spread comes with the routed wires; its cause has not been traced further.

The sign-off's timing groups were started on r51 at 15:31 UTC (``signoff run signoff/srs.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3 --out build/signoff/r51-timing``) and had given no verdict at this landing.
Five of its six sessions had ended; the worst slack of each, read from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

====== ======== ============= =============
mode   corner   setup         hold
====== ======== ============= =============
func   SS       +19.9 ps      +16.8 ps
func   TT       +201.5 ps     +10.0 ps
func   FF       +250.1 ps     +1.7 ps
shift  TT       +6,022.8 ps   +9.1 ps
shift  SS       running       running
shift  FF       +6,183.5 ps   +1.7 ps
====== ======== ============= =============

Shift at the fast corner, where r46 missed hold by 8.9 ps at the register bridge, meets hold by +1.7 ps at worst (at a reset synchronizer, not at the bridge), so the padded bridge holds at sign-off; the groups' verdicts wait for shift at the slow corner, and no other sign-off group has run on r51.
