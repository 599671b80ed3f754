r41, r43 and r44: the merged RTL routed, its sign-off pieces, a smaller die and the repaired flow
================================================================================================

r41 is the merged RTL of commit 119e850 (the head register of r39 and the read order of r38), built with ``make srs-final`` on 8 threads into an empty build folder from commit 119e850, in 51 minutes.
r43 is the same RTL on a core two rows smaller, and r44 the same RTL through the flow of commit a0cbe37, which repairs the design rules once more after the setup repair at detailed placement.

r41
---

Synthesis gave 264,335 cells, 74,290 of them registers.
Global route read +30.24 ps of setup and +16.54 ps of hold, with one track of overflow; the final stage's own timing on its extracted parasitics read +8.94 ps of setup and +14.74 ps of hold, and the router left no violation.
The core is 807.35 x 161.46 um in 598 rows, the die 809.51 x 163.62 um, 132,453 um2, at 51.0% utilization, with 6.7% of the cells (21,178 of 317,862) in SLVT.
The bank row spans x = 257.5 to 487.4 um, and the clock dividers are clocked 161.3 ps after the root.

The scan chains were ordered again after the tree into eight chains of 13,173 (three, inverting), 13,172, 9,411 (inverting), 9,410, 2,678 and 90 flip-flops, with 405,424 um of hops, and 327 hop buffers and inverters were removed.

The own checks on the repaired database with the final SPEF and netlist:

====================== =================================================================================
check                  result
====================== =================================================================================
skew within domains    slow corner: line 68.0, queue 42.4, scheduler 43.7, fabric 1.8 ps; fast corner:
                       47.4, 28.0, 27.7 and 1.6 ps (bar 80 ps)
crossing skew          14,200 register pairs, -50.3 to +47.8 ps over both modes and corners (functional
                       slow -40.8 to +38.3, shift slow -50.3 to +47.8, functional fast -36.7 to +32.0,
                       shift fast within 34.1 ps)
insertion delay        slow corner: line 551.3, queue 546.0, scheduler 516.8, fabric 80.1 ps, ``clk_scan``
                       560.5 ps (fast: 386.3, 353.0, 338.6, 50.8 and 389.3 ps): FAIL, on the pending list
scan shift             PASS, every chain
four-state reset       PASS
utilization, SLVT      51.0%, 6.7%
====================== =================================================================================

The sign-off in pieces
----------------------

A whole sign-off run of this design needs about 33 GB for the sign-off's own process and about 12 GB for each timing session, and its six timing sessions run one after another, 12 to 21 minutes each when alone; with 48 GB on this machine, the groups ran as separate pieces, each ``signoff run signoff/srs.toml --only GROUPS --out build/signoff/PIECE``, one memory-heavy piece at a time, on commits a425d80 and 5a30051, whose sign-off inputs are equal.

=========================================== ========================================================
piece                                       result
=========================================== ========================================================
size                                        PASS: 264,321 cells, 263,209 with buffers and ties aside,
                                            against the bar of 390,000
equiv                                       PASS, 6 of 6 items: 168 outputs, 74,290 registers and
                                            1,748 macro inputs proved
gatesim                                     24 of 24 items passed (96 simulations, 6,538 s); the group
                                            failed only on its own pending row, which was then removed
slack, electrical, parasitics, corners      PASS: 48 of 48, 13 of 13, 3 of 3 and 11 of 11 items
sdc, constrained, exceptions, clocks        no verdict: still running when the session ended
ir, goals                                   no verdict: the workload passed on the final netlist in the
                                            activity run, and the power step was running when the
                                            session ended
routing                                     no verdict: stopped by the session's memory guard at 18 GB
structure, placement, crossings, rtl,       not run on r41
macros, grid, power, drc, lvs, frozen,
record
=========================================== ========================================================

Worst slack of each timing session, read from its reports:

====== ======== =============== ===============
mode   corner   setup           hold
====== ======== =============== ===============
func   SS       +29.3 ps        +16.5 ps
func   TT       +228.4 ps       +9.9 ps
func   FF       +282.4 ps       +3.4 ps
shift  SS       +5,336.9 ps     +7.6 ps
shift  TT       +5,793.9 ps     +9.9 ps
shift  FF       +6,057.2 ps     +0.9 ps
====== ======== =============== ===============

The worst setup path runs from ``s6_read_trib[1]`` to ``ring_copy[255]`` in the encapsulator; the worst hold endpoint is ``u_delineator/in_data_q[9]``, from ``ing_data[9]``, in shift at the fast corner.
The worst slew was 278.2 ps against 320 ps, and the worst capacitance 15.7 fF against 23.0 fF.

r43: two rows fewer
-------------------

With ``CELL_GROWTH`` at 0.155 in place of 0.165 the core had 596 rows and the die 806.81 x 163.08 um, 131,575 um2, under the goal.
Global route read +31.07 ps of setup and +16.50 ps of hold with one track of overflow, but detailed routing ended after 40 minutes with 4,839 violations, end-of-line and spacing on M2 and M4, gathered at x = 643 to 662 um, y = 115 to 121 um in the encapsulator east of the bank row, and the repair stage stopped on 966 extraction faults (RCX-0577).
The flow keeps 598 rows, and the die goal stays on the pending list with r41's figure.

r44: the design rules repaired after the setup repair
-----------------------------------------------------

On r41 the setup repair at detailed placement rebuffered one net of the ``scan_en`` tree to 65 pins against the bound of 64, which the floorplan check of the landing checks failed.
The flow of commit a0cbe37 runs ``repair_design`` once more after it; r44 was built by that flow from r41's database after global placement, on 8 threads.
Global route read +33.77 ps of setup and +15.32 ps of hold with one track of overflow, the router left no violation, and the final stage's own timing read +3.75 ps of setup and +19.11 ps of hold.
On its placed database the floorplan check passed (widest ``scan_en`` net 64 pins), the equivalence proof of the landing checks passed, and the early sign-off run passed (lock, placement, exceptions, constrained and sdc; 1,586 s at ``-j 4``).
r44 had no sign-off run.
