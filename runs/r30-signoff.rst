r30: the sign-off's layout, logic and timing groups
===================================================

r30 is r29's routed database run again through the repair rounds of commit 473dd7d, which read the constraints again on the routed wires and pad the register bridge's captures in shift by 20 ps.
Its sign-off ran every group but the function groups (bench, coverage, mutants and gatesim, which rest on the RTL and the bench alone and fail as on r27), on commit dafe22f, whose sign-off inputs equal those of commit 473dd7d::

  signoff run signoff/srs.toml --only lock,design,size,structure,equiv,rtl,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 10 --out build/signoff/r30

It started at 15:47 UTC beside the runs r31 to r36, with the timing sessions one after another, 35 to 50 minutes each.

Groups
------

The groups that had ended at this landing, about five hours after the start, as the run printed them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 116 s
  PASS  size         2 of 2 items passed, 116 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 254 s
  PASS  equiv        6 of 6 items passed, 811 s
  PASS  rtl          7 of 7 items passed, 5408 s
          note: not a full proof: 1412 of 223466 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 5801 s
          note: the deck ran on 276 of the die's 1377 windows; --seed draws others
  PASS  placement    4 of 4 items passed, 6937 s
  PASS  crossings    7 of 7 items passed, 14831 s
  PASS  grid         7 of 7 items passed, 17899 s
  PASS  power        4 of 4 items passed, 20162 s
          note: the power of fakeregfile_32x46, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  macros       11 of 11 items passed, 20169 s

The timing groups (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions), lvs, routing, ir and goals had not printed a result: the timing groups wait for all six sessions, of which five had ended, and the layout groups that load the database waited behind them.
The run was stopped with the landing, so those groups have no verdict on r30; the session reports below were read from the sessions that had ended.

Timing sessions
---------------

Worst slack of each session, read from its reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``, one path group after another):

====== ======== ================================ ================================
mode   corner   setup                            hold
====== ======== ================================ ================================
func   SS       +11.7 ps (``clk_line``)          +18.3 ps (``clk_line``)
func   TT       +218.6 ps (``clk_line``)         +9.9 ps (``clk_queue``)
func   FF       +316.5 ps (``clk_line``)                    +1.7 ps (``clk_queue``)
shift  SS       +5,897.9 ps (``clk_scan``)       +11.2 ps (``clk_scan``)
shift  TT       not reached                   not reached
shift  FF       +6,197.4 ps (``clk_scan``)       +1.7 ps (``clk_scan``)
====== ======== ================================ ================================

On r27 the same sessions had read -14.5 ps of hold at the fast corner in both modes and -2.5 ps at the typical corner, at registers behind clock gate copies whose names the timer could not match in its SPEF.
The copies keep their escapes since r29, and every session that ended met hold; the session of shift at the typical corner had not ended.
The worst slew was 271.8 ps against 320 ps (shift and functional, slow corner), and the worst capacitance 18.1 fF against 23.0 fF.
A probe of r30 that loads the layout as the sign-off does (OpenROAD on the final DEF, its own extraction with the sign-off's via resistances, the SPEF read before the constraints) had read +1.69 ps of hold in shift at the fast corner, where the sign-off's session read +1.7 ps, so the same probe stands in for r33, which has had no sign-off run (``runs/r31-scan-order.rst``).

The clocks check (clock pin slew at the typical corner at most 60 ps) had not run.
A probe of r33 at the typical corner in the functional mode, loaded the same way, read a worst clock pin slew of 42.3 ps, at an SRAM's clock pin, with none of the 73,864 clock pins of registers and memories above 60 ps; r17 had read 65.8 ps on two pins, and the tree has aimed at 40 ps of slew since.

The power group's per-instance report (``power/instances.tsv``), summed over every instance, gives 138.0 mW on the workload at the typical corner: 100.9 mW internal, 34.6 mW switching and 2.5 mW leakage, of which 47.9 mW are the SRAMs' stated figures, so the total is an estimate (r17, on the earlier RTL, read 162.2 mW).
