r17: denser M5 straps, a later fabric tree in shift, and more room for growth
==============================================================================

This layout takes on four misses of the sign-off run on r16 and closes three of them; the sign-off ran only its groups ir, electrical and slack on it.

In r16 the static drop reached 3.65% on VDD and 3.54% on VSS, at the top rows beside the extractor's 32x46 memories (25.6 mV at a clock buffer of one of them), where the M5 straps stood 10.8 um apart and the nearest M6 strap of the net lay 10 um below the core's edge.
A probe on r16's routed database, with the sign-off's instance powers, read 4.1% with its grid as routed, and, with the grid rebuilt over the routed wires (which blocks some vias), 5.4% at the old pitch, 4.9% with M6 at 5.4 um, 2.8% with M5 at 5.4 um and 2.7% with both.
M5 now stands at 5.4 um (5.8% of its tracks), and the same probe reads 2.56% on r17's database, where the worst pins are those of the memories again.

Six capture registers of the register bridge missed hold in shift at the fast corner in r16, by up to 4.2 ps, because the fabric tree reached its registers 60 to 100 ps before the line tree in shift.
Three more delay buffers in the shift leg of the fabric clock put the fabric registers at 531 to 533 ps in shift, against 509 to 551 ps for the line registers.

Nineteen scan-enable pins in the encapsulator reached 431 ps of slew at the sign-off's slow corner in r16: the tree had been repaired at global route, and the routed rounds, which hold `scan_en` by case analysis, never saw it again.
The last repair round now frees `scan_en` and holds it again before its checks; the router's extraction then found no pin at or over the flow's limit of 290 ps.

r16 grew 12.7% from the synthesized cells to the routed database and ended at 52.02% utilization, so the floorplan now plans 14% of growth: core 664.25 x 132.84 um, die 666.41 x 135.00 um (89,965 um2).

The first attempt stopped in the last repair round, because the freed `scan_en` left every SE pin unconstrained at the stage's endpoint check; the round now sets the case analysis again before it.
``make srs-final`` took 25.6 minutes on 8 threads (detailed routing 17 of them, against 6 in r16, on the denser M5), and 3.1 minutes for the repair rounds after that fix.

====================================== ================== ==================
figure                                 r16                r17
====================================== ================== ==================
core                                   661.50 x 132.30 um 664.25 x 132.84 um
standard cells, routed (own check)     214,985            214,017
utilization (own check)                52.02%             51.6%
setup, slow (final stage's session)    5.8 ps             42.4 ps
hold, slow (final stage's session)     17.1 ps            20.3 ps
router markers                         0                  0
skew, line / queue / sched             45.3 / 43.4 / 38.3 41.8 / 41.0 / 43.7
fabric registers in shift              447 to 448 ps      531 to 533 ps
insertion, line / queue / sched        550 / 549 / 533    547 / 543 / 538
SLVT share                             4.0%               4.4%
static drop (probe, sign-off powers)   4.1%               2.56%
scan shift, reset check                pass               pass
====================================== ================== ==================


Sign-off of ir, electrical and slack
------------------------------------

``signoff run signoff/srs.toml -j 12 --only ir,electrical,slack`` ran on this layout from 20:59, with the pending list of r16 before its rows were brought up to date, so both groups that it finished report a stale row as their one failure::

  FAIL  electrical   13 of 14 items passed, 4055 s
          fail pending/*: nothing fails under the pending row srs:electrical:*: remove the row
  FAIL  slack        47 of 49 items passed, 4066 s
          fail pending/removal/shift/FF: nothing fails under the pending row srs:slack:removal/shift/FF: remove the row
          fail hold/shift/FF: -0.007342 ns (at least 0), u_ahb_slave/bridge_address[11]$_DFFE_PP_/QN to u_register_bridge/line_address[11]$_SDFFE_PP0P_/D; 6 of 96040 endpoints miss, by 0.02152 ns in all

No pin breaks a slew or capacitance limit in either mode at any corner (worst slew 291 ps at the slow corner), so the scan-enable tree is closed.

Worst slack by session, in ps (asynchronous checks and ports included):

======== ===================================================== ======
session  setup                                                 hold
======== ===================================================== ======
func SS  line +47.6, queue +207.0, sched +509.8, fabric +564.2  +20.4
func FF  +348.4                                                +2.9
func TT  +292.7                                                +10.3
shift SS +5,747.4                                              +20.4
shift FF +6,222.5                                              -7.3
shift TT +6,048.6                                              +10.3
======== ===================================================== ======

The hold misses in shift moved to other register-bridge endpoints and grew from 4.2 to 7.3 ps: the fabric and line trees now meet in shift, but the flow's repair round pads these paths only to its margin of 5 ps, and its own extraction reads them about 12 ps better than the sign-off.
The drop analysis, fed over every M9 strap as before, now passes on both rails, and the worst pins lie near the bottom edge at x 429 um::

  VDD  Worstcase IR drop: 1.19e-02 V   Percentage drop  : 1.70 %
  VSS  Worstcase IR drop: 1.11e-02 V   Percentage drop  : 1.58 %

The group ir failed only on its stale pending row (``fail pending/*: nothing fails under the pending row srs:ir``).

Whole sign-off
--------------

``signoff run signoff/srs.toml -j 12 --record`` then ran on r17 from a checkout of commit f401687 (the RTL before the egress rings), from 23:03, with the pending list of that commit.
Its groups, in the order they finished:

=========== ======= =========================================================================
group       verdict items and the misses
=========== ======= =========================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
size        OPEN    1 of 2, 165,900 cells against 150,000 (listed)
bench       OPEN    14 of 17, calendar, single and review (listed)
coverage    OPEN    not measured while bench runs fail (listed)
structure   PASS    7 of 7
placement   PASS    4 of 4
grid        PASS    7 of 7
mutants     OPEN    not measured while bench runs fail (listed)
equiv       PASS    6 of 6
crossings   PASS    7 of 7
gatesim     OPEN    18 of 24, the same three runs on both netlists (listed)
macros      PASS    11 of 11
drc         PASS    3 of 3
rtl         PASS    7 of 7
electrical  PASS    13 of 13
parasitics  PASS    3 of 3
slack       OPEN    47 of 48, hold in shift at the fast corner, -7.3 ps (listed)
corners     PASS    11 of 11
power       PASS    4 of 4
lvs         PASS    7 of 7
ir          PASS    2 of 2
exceptions  PASS    3 of 3
constrained PASS    19 of 19
clocks      FAIL    11 of 13, clock slew at the typical corner in both modes (not listed)
sdc         PASS    22 of 22
=========== ======= =========================================================================

The one miss that no pending row covered is a clock slew at the typical corner, on two clock pins of prefetched-word registers behind their clock gates::

  FAIL  clocks       11 of 13 items passed, 10700 s
          fail slew/func/TT: 65.789 ps (at most 60), u_encapsulator/u_store/g_trib[4].first[78]$_DFF_P_/CLK; 2 of 47202 pins over
          fail slew/shift/TT: 65.789 ps (at most 60), u_encapsulator/u_store/g_trib[4].first[78]$_DFF_P_/CLK; 2 of 47202 pins over

The slow corner's clock slew limit is met, and the partial run above had not run this group.
The routing group, the last to finish, passed 6 of 6 after 13,048 s (3 hours and 37 minutes from the start), and the verdict was::

  SIGNOFF FAIL srs (not signed off): 21 passed; failed: clocks; open: bench, coverage, mutants, gatesim, size, slack

The 17 figures that the run recorded are in ``runs/signoff.csv``: among them setup slack +47.6 ps, hold slack -7.3 ps, 162.2 mW, and a die of 89,965.9 um2.

