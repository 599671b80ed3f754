r55: hold gap on the late-drop crossing, and a clock ECO on the routed database
================================================================================

r55 is the RTL of commit 83f7151 (the logic of 6e1fa5d, with an assertion added) laid out by ``make srs-final`` from an
empty build folder on 7 threads, with the flow of commit 79e9ce6. Synthesis gives the same netlist as r54 (267,485 cells,
74,729 registers).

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

The own checks on r55 as first routed (database ``eco``, final SPEF) failed skew within clk_line: 88.0 ps at the slow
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

The new stage ``clock_eco`` (``tools/clock_eco.tcl``) runs on the routed database after the last timing ECO: every clock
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

Layout
------

================================== =================================================================
figure                             r55
================================== =================================================================
synthesis                          267,485 cells (74,729 registers)
floorplan                          core 806.00 x 161.19 um, die 807.08 x 162.27 um, 130,964 um2
global route                       no overflow; -144.9 ps setup after its repair, repaired later
detail route                       0 violations
timing ECO rounds (flow)           +1.03 ps setup, +18.15 ps hold
clock ECO                          57 nets routed again on M6-M7, 0 violations
final stage (flow)                 +0.88 ps setup, +18.16 ps hold, utilization 51.8%
================================== =================================================================

Own checks (``make srs-own-checks`` on the clock ECO's database, final SPEF and netlist): utilization 51.8%, SLVT 9.7%,
scan shift, four-state reset and divider phase pass. Skew within each domain passes at both corners (slow: line 72.5,
queue 58.5, scheduler 25.7, fabric 9.6 ps; fast: 59.1, 39.2, 15.9, 7.6 ps), and so do the crossing register pairs (worst
75.3 ps, line to scheduler at the fast corner, where r54 read -83.6 ps). Insertion delay fails: 589.6, 566.9 and 523.8 ps
on the line, queue and scheduler clocks and 593.9 ps on ``clk_scan``.
