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
------------------------------------------------------------------------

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


Sign-off of r56 at this landing
-------------------------------

Excerpts of the sign-off's output (``signoff run signoff/srs.toml --only ...``), as printed:

::

  [layout groups, -j 2] OPEN  size         1 of 2 items passed, 59 s
  [layout groups, -j 2] PASS  structure    7 of 7 items passed, 110 s
  [layout groups, -j 2] PASS  equiv        6 of 6 items passed, 194 s
  [layout groups, -j 2] PASS  placement    4 of 4 items passed, 237 s
  [layout groups, -j 2] PASS  crossings    7 of 7 items passed, 688 s
  [layout groups, -j 2] PASS  grid         7 of 7 items passed, 798 s
  [layout groups, -j 2] PASS  macros       11 of 11 items passed, 809 s
  [layout groups, -j 2] ERROR goals        1 of 2 items passed, 0 s
  [lvs, routing, rtl]   PASS  lvs          7 of 7 items passed, 881 s
  [make function]       PASS  lock         2 of 2 items passed, 0 s
  [make function]       PASS  design       14 of 14 items passed, 66 s
  [make function]       PASS  bench        17 of 17 items passed, 159 s
  [make function]       PASS  coverage     3 of 3 items passed, 205 s
  [make function]       OPEN  mutants      1 of 2 items passed, 608 s

The goals group read no egress figure in a run without the bench (its die item passed: 130,966 um2 against 132,000).
The timing piece's session in shift at the fast corner wrote, in its table of slacks (``sta.tsv``):

::

  worst    max    6.071398
  worst    min    0.001621

in ns; its worst hold endpoints are the delineator's ingress captures (``u_delineator/in_data_q[126]``, +1.6 ps), and the late-drop captures read +6.8 ps. The session in the functional mode at the typical corner then wrote ``worst max 0.181903`` and ``worst min 0.011148``. Its other four sessions, the RTL match and the routing group had not ended at this landing; power, IR drop, DRC, gate-level simulation and the four audits were not run.
