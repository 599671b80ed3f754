r55 and r56: hold gap on the late-drop crossing, and a clock stage on the routed database
=========================================================================================

r55 is the RTL of commit 83f7151 (the logic of 6e1fa5d, with an assertion added) laid out by ``make srs-final`` from an
empty build folder on 7 threads, with the flow of commit 79e9ce6, in which the clock stage ran after the four timing
rounds. r56 is the same layout run again from its routed database with the clock stage before the timing rounds, the
flow of the commit that lands this record. Synthesis gives the same netlist as r54 (267,485 cells, 74,729 registers).

Hold on the late-drop crossing
------------------------------

The sign-off of r54 read hold at the fast corner 2.8 ps short in the functional mode and 3.1 ps short in shift at the
register block's ``drop_late_event`` captures from the admission's ``drop_late``. The flow now pads these captures by
10 ps in its shift hold repairs, as it pads the register bridge and the delineator's ingress captures (``SHIFT_HOLD_GAP``).
Before routing the pad asked for nothing (placement estimate: 15.2 ps of hold before the pad, 5.2 ps with it, over the
stage's 2 ps margin); after routing the first ECO round read 8.8 ps before the pad and -1.2 ps with it, and repaired those
paths to its 5 ps margin with the pad, which the last round kept (34 hold buffers held).

Skew on clk_line after routing
------------------------------

The own checks on r55 before the clock stage (database ``eco``, final SPEF) failed skew within clk_line: 88.0 ps at the slow
corner, against 63.9 ps on r54, with the latest register at 605.2 ps. The path to it, read on the extracted wires:

====================================================== ========== ============
point                                                  arrival    slew
====================================================== ========== ============
leaf of the line tree at the store entry's clock gate   427.4 ps
gate ``u_encapsulator/u_store/g_trib[10].g_entry[0]``   452.6 ps
first buffer behind the gate (BUFx8)                    499.5 ps
its net at the far leaf buffer                          551.1 ps   177.9 ps
register                                                605.2 ps
====================================================== ========== ============

That net ran 310 um of wire, on M4 to M7, from one BUFx8 to eight leaf buffers spread over 94 x 55 um; the placement
estimate of the tree stage had read 78 ps of slew there. 768 clock nets read more than 60 ps of slew on the extracted
wires, most of them the first net behind a gate of a store entry, whose registers spread across the encapsulator.
A BUFx16f in place of the BUFx8, tried on the extracted wires of the same database without routing again, took 11 ps off
that register, since the wire's resistance sets most of the delay (M4 and M5 have about 20 ohm/um, M6 and M7 about 12).

The new stage ``clock_eco`` (``tools/clock_eco.tcl``) runs on the routed database: every clock
net whose slew at a load passes 100 ps on the extracted wires is routed again on M6 and M7, its driver takes BUFx16f,
and a clock gate in front of such a driver takes ICGx4 of its own threshold voltage; all other cells are held in place.
Its first version resized the buffers alone, and an ICGx1 in front of a BUFx16f then took 56 ps in place of 22, so that
branch became the latest at 602.1 ps (skew 84.9 ps); the gates are now resized too. On r55 the stage found 57 nets,
resized 57 buffers and 56 gates, moved no other cell and routed 242 nets again, with no violation; the worst net went
from 177.9 to 94.3 ps of slew, and setup and hold on the flow's extraction did not move (+1.03 ps and +18.15 ps).

====================== ===================== ===================== ==========================
figure (slow corner)   r55 before the stage  r55 after the stage   r54
====================== ===================== ===================== ==========================
clk_line skew          88.0 ps               72.5 ps               63.9 ps
clk_queue skew         67.0 ps               58.5 ps               69.3 ps
clk_line latest        605.2 ps              589.6 ps              582.2 ps
clk_queue latest       575.4 ps              566.9 ps              577.2 ps
clk_sched latest       523.8 ps              523.8 ps              526.3 ps
====================== ===================== ===================== ==========================

A layout with clock gate copies of at most 12 registers in place of 32 (so that no tree stands behind a gate) was
stopped after its tree stage: 3,276 gate copies in place of 952, and the latest registers of the placement estimate
moved by less than 1 ps (clk_queue 508.5 against 509.2 ps, clk_line 536.9 against 536.2 ps), while the copies' area
would have taken the utilization past its 52%.

Sign-off of r55, and the clock stage moved before the timing rounds (r56)
-------------------------------------------------------------------------

The sign-off's timing piece on r55 (``--only corners,parasitics,slack,electrical``) ended three of its six sessions before
it was stopped for r56: functional at the typical corner (setup +182.2 ps, hold -0.6 ps), shift at the slow corner
(+5,494.3 ps, +8.6 ps) and shift at the fast corner (+6,072.1 ps, hold -17.7 ps at 6 endpoints). Every miss lies on a
scan hop between store entries of the encapsulator behind clock gates that the clock stage had changed (worst: from
``g_trib[19].g_entry[9].word[109]`` to ``g_trib[1].g_entry[9].word[38]``, and from ``g_trib[5].g_entry[3]`` to
``g_trib[19].g_entry[5]``): the timing rounds had repaired hold on the clocks as they were before the stage. Its other
pieces passed: structure 7 of 7, equivalence 6 of 6, crossings 7 of 7, placement 4 of 4, grid 7 of 7, macros 11 of 11,
LVS 7 of 7; goals measured the die at 130,966 um2; size stays open.

The clock stage now runs right after detailed routing, and the four timing rounds after it. r56 ran the stages from the
routed database of r55 on in that order: the clock stage found the same 57 nets, resized the same 57 buffers and 56
gates and routed 242 nets again with no violation; the shift round at the fast corner then ended at +5.1 ps of hold on
its extraction, with the pads, and the functional round at the fast corner found nothing to repair (+5.1 ps); the last
round ended at +1.16 ps of setup and +18.15 ps of hold.

Layout
------

================================== ===================================== =====================================
figure                             r55                                   r56
================================== ===================================== =====================================
synthesis                          267,485 cells (74,729 registers)      the same
floorplan                          core 806.00 x 161.19 um, die 807.08   the same
                                   x 162.27 um, 130,964 um2
global route                       no overflow; -144.9 ps setup after    the same
                                   its repair, repaired later
detail route                       0 violations                          the same
order of the last stages           timing rounds, then clock stage       clock stage, then timing rounds
clock stage                        57 nets on M6-M7, 0 violations        57 nets on M6-M7, 0 violations
last timing round (flow)           +1.03 ps setup, +18.15 ps hold        +1.16 ps setup, +18.15 ps hold
final stage (flow)                 +0.88 ps setup, +18.16 ps hold        +1.04 ps setup, +18.16 ps hold
utilization                        51.8%                                 51.8%
================================== ===================================== =====================================

Own checks (``make srs-own-checks`` on the database of the last stage before the final one, with the final SPEF and
netlist), r56: utilization 51.8%, SLVT 9.7%, scan shift, four-state reset and divider phase pass. Skew within each domain
passes at both corners (slow: line 71.6, queue 58.5, scheduler 25.7, fabric 9.6 ps; fast: 56.2, 39.2, 15.9, 7.6 ps), and
so do the crossing register pairs (worst 75.3 ps, line to scheduler at the fast corner, where r54 read -83.6 ps).
Insertion delay fails: 588.8, 566.9 and 523.8 ps on the line, queue and scheduler clocks and 593.0 ps on ``clk_scan``.
r55's own checks, on the clock stage's database, read the same to within 1 ps (line skew 72.5 ps, latest 589.6 ps).


Sign-off of r56
---------------

The sign-off ran in pieces, each ``signoff run signoff/srs.toml --only GROUPS -j N --out build/signoff/PIECE``, on the
database, GDS and netlists of r56 and on commits b0af853 and later, whose sign-off inputs (``signoff/``,
``constraints/``, ``rtl/``, ``tb/``, ``design.json``) are equal but for the pending list; the layout groups, LVS and the
function groups before the last landing, the rest after it. Excerpts of the output, as printed:

::

  [layout groups, -j 2]   OPEN  size         1 of 2 items passed, 59 s
  [layout groups, -j 2]   PASS  structure    7 of 7 items passed, 110 s
  [layout groups, -j 2]   PASS  equiv        6 of 6 items passed, 194 s
  [layout groups, -j 2]   PASS  placement    4 of 4 items passed, 237 s
  [layout groups, -j 2]   PASS  crossings    7 of 7 items passed, 688 s
  [layout groups, -j 2]   PASS  grid         7 of 7 items passed, 798 s
  [layout groups, -j 2]   PASS  macros       11 of 11 items passed, 809 s
  [layout groups, -j 2]   ERROR goals        1 of 2 items passed, 0 s
  [lvs, routing, rtl]     PASS  lvs          7 of 7 items passed, 881 s
  [make function]         PASS  lock         2 of 2 items passed, 0 s
  [make function]         PASS  design       14 of 14 items passed, 66 s
  [make function]         PASS  bench        17 of 17 items passed, 159 s
  [make function]         PASS  coverage     3 of 3 items passed, 205 s
  [make function]         OPEN  mutants      1 of 2 items passed, 608 s
  [routing, rtl, antenna] N/A   antenna      the kit has no antenna rules
  [routing, rtl, antenna] PASS  rtl          7 of 7 items passed, 2349 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: not a full proof: 3615 of 226103 compare points rest on 20000 random cycles (...)
  [routing, rtl, antenna] PASS  routing      6 of 6 items passed, 3643 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  [gatesim, -j 6]         PASS  gatesim      24 of 24 items passed, 4382 s
  [drc, -j 4]             PASS  drc          3 of 3 items passed, 2966 s
          note: the deck ran on 276 of the die's 1377 windows; --seed draws others
          note: 236782 markers lie in 17 rules that stock blocks break too, and are not judged
  [timing, -j 3]          PASS  electrical   13 of 13 items passed, 8216 s
  [timing, -j 3]          PASS  parasitics   3 of 3 items passed, 8240 s
  [timing, -j 3]          FAIL  slack        48 of 49 items passed, 8251 s
          fail pending/hold/func/FF: nothing fails under the pending row srs:slack:hold/func/FF: remove the row
  [timing, -j 3]          PASS  corners      11 of 11 items passed, 8251 s
  [power, ir, -j 4]       PASS  power        4 of 4 items passed, 2517 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeregfile_32x46, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  [power, ir, -j 4]       PASS  ir           2 of 2 items passed, 3398 s
          note: static, with ideal supplies: VDD over its 74 pin shapes on M9; VSS over its 75 pin shapes on M9
  figures: power_mw=187.67

The goals group read no egress figure in a run without the bench (its die item passed: 130,966 um2 against 132,000).
The slack group failed only on the pending row of hold in the functional mode at the fast corner, under which nothing
failed any more; the row is removed. Worst slack of each timing session, from its table of slacks (``sta.tsv``), in ps:

============== ========== ========== =============================================================================
session        setup      hold       worst hold endpoint
============== ========== ========== =============================================================================
func, SS       +6.1       +18.0      (setup: ``u_encapsulator/u_fetch/spare[15]`` from ``s3_consume``)
func, TT       +181.9     +11.1
func, FF       +233.0     +3.1       ``u_queue_manager/u_write/g_bank[2].u_fifo/g_entry[0].number[3]``, scan input
                                     from entry 2; the late-drop captures ``u_registers/drop_late_event`` +7.3
shift, SS      +5,496.0   +17.9
shift, TT      +5,860.0   +11.1
shift, FF      +6,071.4   +1.6       ``u_delineator/in_data_q[126]``; the late-drop captures +6.8
============== ========== ========== =============================================================================

The DRC group runs the kit's deck on a draw of 276 of the die's 1,377 windows, not on the whole die; the RTL match
proves all but 3,615 of 226,103 compare points (the bank macros' address inputs among them), which rest on 20,000
random cycles. Power and IR drop ran beside the timing piece's
audit session: 187.7 mW on the workload at the typical corner (the per-instance table sums to 138.7 mW, 100.2 internal,
35.9 switching and 2.6 leakage, 47.9 of it the SRAMs' stated figures), and a static drop of 2.07% (14.5 mV) on VDD and
1.40% (9.8 mV) on VSS. The timing piece also holds the clocks, sdc, constrained and exceptions audits, in one audit
session a mode at the slow corner after the six timing sessions: the functional one ran from 02:46 to 04:31 UTC, beside
the power and IR piece, and the shift one had not ended at this landing, so those four groups gave no verdict.

