r46 and r47: the sign-off pieces of r46, and the layout of the scan_mode fix
============================================================================

r46 is the merged RTL laid out with the die margin of 0.54 um and the last repair round taking every gain (``runs/r46-die-margin.rst``).
Its sign-off ran in pieces from commits 69c69fe to 94a11dd, whose sign-off inputs (``signoff/``, ``constraints/``, ``rtl/``, ``tb/``, ``design.json``) are equal but for the pending list, each as ``signoff run signoff/srs.toml --only GROUPS -j N --out build/signoff/PIECE``, beside other runs, since a whole run of this design needs more memory and time than this machine and a working session give (about 33 GB for the sign-off's process and a timing session of 5 to 10 GB, with six sessions of 20 to 40 minutes one after another).

Groups
------

The pieces as they printed, with the time of each group from its piece's start:

====================================================== ========================================================================
piece and groups                                       result
====================================================== ========================================================================
function (lock, design, bench, coverage, mutants)      PASS, 5 of 5 groups: bench 17 of 17 items, 136 Gb/s, drain 4.5 line cycles
                                                       a packet; run on commit 8fea871, whose RTL and bench are r46's
logic (size, structure, equiv)                         PASS: size 264,321 cells against the bar of 390,000 (123 s), structure 7
                                                       of 7 (201 s), equiv 6 of 6 (454 s), with ``scan_en`` and ``scan_mode`` at 0
logic (rtl, crossings)                                 PASS: crossings 7 of 7 (1,446 s), rtl 7 of 7 (4,688 s; 2,656 of 224,786
                                                       compare points rest on 20,000 random cycles, the rest proved)
layout (placement, macros, grid, antenna, power, ir,   PASS: placement 4 of 4, grid 7 of 7, power 4 of 4, macros 11 of 11, ir 2
goals)                                                 of 2; antenna N/A (the kit has no antenna rules); goals ERROR on
                                                       ``bench_egress_gbps``, which only a piece with the bench measures, and
                                                       die area 131,403 um2 passed against 132,000
timing (corners, parasitics, slack, clocks,            FAIL: slack 47 of 48 items, hold in shift at the fast corner -8.912 ps
electrical, sdc, constrained, exceptions)              (7 of 151,329 endpoints, 13.78 ps in total); corners 11 of 11,
                                                       parasitics 3 of 3 and electrical 13 of 13 passed; the piece ended at
                                                       about 10:17 UTC, and the verdicts of clocks, sdc, constrained and
                                                       exceptions were not read before the machine that held the report was
                                                       replaced
gatesim                                                no verdict: stopped by the session's memory guard at 2 GB free
routing, drc, lvs                                      no verdict: started 09:35 UTC, not ended when the machine was replaced
====================================================== ========================================================================

Figures of the layout piece: die 808.434 x 162.54 um (131,402.9 um2), core 807.354 x 161.46 um, 310,014 placed cells with 53,919 um2 of cell area and 11,849 um2 of macros, utilization 50.7%; power on the workload 183.6 mW (98.6 internal, 33.6 switching, 2.4 leakage, 96.8 of it the SRAMs' stated figures, so an estimate); static IR drop 1.47% (10.3 mV), with ideal supplies over the M9 pin shapes.

Timing sessions
---------------

Worst slack of each session, read from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

====== ======== ============= ================================================================
mode   corner   setup         hold
====== ======== ============= ================================================================
func   SS       +3.9 ps       +20.3 ps
func   TT       +211.2 ps     +9.6 ps
func   FF       +268.3 ps     +1.6 ps
shift  SS       +5,431.4 ps   +16.4 ps
shift  TT       +5,839.3 ps   +11.1 ps
shift  FF       +6,072.2 ps   -8.9 ps, 7 endpoints
====== ======== ============= ================================================================

The worst setup path of func at SS runs from ``u_clock_reset/line_reset`` to ``u_register_bridge/line_wdata[11]``, through eight hold buffers that the shift repair put on the bridge's captures; the worst ``clk_line`` path inside the encapsulator, ``ring_copy[1043]``, has +24.8 ps, where the flow's own extraction read +0.7 ps.

The five worst hold misses in shift at the fast corner, from the report::

  (VIOLATED) -0.0089 u_ahb_slave/bridge_request     -> u_register_bridge/u_request_sync/stage1
  (VIOLATED) -0.0013 u_ahb_slave/bridge_wdata[7]    -> u_register_bridge/line_wdata[7]
  (VIOLATED) -0.0012 u_ahb_slave/bridge_address[9]  -> u_register_bridge/line_address[9]
  (VIOLATED) -0.0009 u_ahb_slave/bridge_address[7]  -> u_register_bridge/line_address[7]
  (VIOLATED) -0.0007 u_ahb_slave/bridge_address[10] -> u_register_bridge/line_address[10]

These are the bridge's crossings from the fabric to the line side, which in shift share ``clk_scan``; the repair stage of shift at the fast corner had read +5.1 ps of hold on its own extraction, so the gap between the flow's extraction and the sign-off's on these paths is about 14 ps, as on r27.
They stand on the pending list; the fix, hold margin on those endpoints in the shift repair against the measured gap, needs a new layout and was not made.

r47: the scan_mode synchronizer off the chains
----------------------------------------------

r47 is the flow of commit 8fea871, which keeps the synchronizer of ``scan_mode`` off the scan chains (``runs/r46-die-margin.rst``), from the same synthesized netlist on 8 threads.
Global route read +29.66 ps of setup and +16.51 ps of hold, but detailed routing, beside the sign-off pieces of r46, converged slowly (30,982 violations after the first iteration, 10,363 after the fifth, against 22,229 and 259 on r46) and ended with 8,339; the first repair stage then stopped on 1,713 extraction faults (RCX-0577).
r47 has no routed database, so the divider phase check, which fails on r46's final netlist, has not run on a layout with the fix.
