r23: clock insertion delay by stage, four tree structures
=========================================================

The three synchronous clocks reached 546.5, 542.5 and 537.7 ps of insertion delay on r17, routed, against a limit of 420 ps, and the strip has since grown by about 20% to a core of 793.85 x 158.76 um.
This run compares four structures of the clock tree on one placed database of the current RTL (the flow of commit 4e66c4b, whose tree stage is that of commit 5613392), stage by stage, to find what sets the delay.

Every figure below is the tree's estimate from the placement, at the slow corner unless stated, before any routing.
r22, routed with the baseline's tree stage on the same core, read 555.9, 526.2 and 503.3 ps on extracted wires, 25 to 43 ps above the baseline's estimate here, so the routed figures of any attempt will lie above those below and must come from a routed layout.
Each attempt ran the stages ``cts`` and ``cts_repair`` on 4 threads, then ``make srs-clock-paths`` (slow corner and ``CLOCK_CORNER=typical``) and the own checks ``check-skew-func``, ``check-skew-shift``, ``check-insertion-func`` and ``check-insertion-shift`` on the ``cts_repair`` database.
In the baseline, repair changed no clock cell, and the breakdowns of ``cts`` and ``cts_repair`` agree to the tenth of a picosecond.

Baseline (a): hub and gate copies
---------------------------------

The flow as it stands: the ports ``clk_line`` and ``clk_scan`` on the west edge, a trunk of ``BUFx16f`` every 160 um on M6 and M7 to a hub at x = 324.6 um (the middle of the divided registers), gate copies for every 32 registers, a slew aim of 40 ps, and the tree builder below the hub.
Delay by stage on the latest path of each clock, in ps:

===================== ========= ========= =========
stage                 clk_line  clk_queue clk_sched
===================== ========= ========= =========
port and root mux     26.9      26.9      26.9
trunk                 113.3     113.2     113.2
line wait             18.0      .         .
hub                   31.4      .         .
divider to bypass mux .         103.7     98.1
tree                  295.3     249.1     199.1
clock gate            28.3      .         41.2
total                 513.3     493.1     478.5
===================== ========= ========= =========

The trunk and the root mux take 140 ps before the hub, and the divider, its inverter and the bypass mux another 98 to 104 ps, so the divided trees start 238 to 244 ps after the port and have at most 176 ps left within the limit.
The trees below take 199 to 324 ps over 7 to 9 stages of 20 to 42 ps each, where the wire is 0.3 to 20 ps a stage, so cells, not wires, set the delay.
Of the 1,380 clock gates, 802 drive two levels of buffers and 419 one level, although no gate has more than 32 registers, so a gated branch is one to two stages deeper than a plain one.
The tree builder balances every branch to the latest, and its log reads ``54 ps are kept back ... which takes up the limit of 30 ps``.
A limit of 200 ps (``CTS_MAX_SKEW``, tree stage only) made the trees later, not earlier (line 543.6 ps, queue 516.1 ps), so the skew limit is not what holds them up.

Spines (b)
----------

Each synchronous clock drives a spine of ``BUFx24`` along the hub's row, on M6 and M7 under the trunk rule, with a tap every 160 um as far as its registers reach (taps -2 to +3 for the line, -1 to +1 for the queue and scheduler), and the tree builder builds only the local trees below the taps (``CLOCK_SPINE=1``).

===================== ========= ========= =========
stage                 clk_line  clk_queue clk_sched
===================== ========= ========= =========
port and root mux     26.9      26.9      26.9
trunk                 113.4     113.3     113.3
line wait             35.4      .         .
hub                   17.3      .         .
divider to bypass mux .         105.0     99.9
spine                 146.1     .         43.3
tap                   37.0      22.0      36.9
tree                  180.5     243.7     182.1
clock gate            20.2      20.5      19.0
total                 576.8     531.4     521.4
===================== ========= ========= =========

The spine is a chain, so the farthest tap waits for every spine buffer before it: 183 ps from the hub to the output of the line's tap 3, where the tree builder's first four levels reach a sixteenth of the strip in 145 ps.
Each ``BUFx24`` costs 25 to 35 ps and its 160 um wire 15 to 19 ps, no less than a ``BUFx16f``, because its larger input slows the wire before it.
The tree builder takes the spine nets as fixed and balances only within each tap, so clk_line spreads over 170.4 ps (SRAM pins at 406.3 ps, a register at 576.8 ps), and on the queue mux it built three stages of its own (48 ps) before the taps.
Both skew checks fail: the worst crossing is -80.0 ps in the functional mode and -89.7 ps in shift.

Fewer trunk stages and stronger gates (c)
-----------------------------------------

A trunk of fewer stages: the trunk buffer at the hub was dropped, so the 160 um wire of the last step ends at the hub's loads, and every clock gate was given ``ICGx8DC_ASAP7_75t_SL`` with copies for every 24 registers.
The code of this attempt was not kept.

===================== ========= ========= =========
stage                 clk_line  clk_queue clk_sched
===================== ========= ========= =========
port and root mux     26.9      26.9      26.9
trunk                 108.3     108.3     108.3
hub                   42.5      .         .
divider to bypass mux .         105.4     107.3
tree                  274.1     207.1     199.3
clock gate            .         28.3      30.7
SRAM buffer           58.8      .         .
total                 510.8     476.1     472.7
===================== ========= ========= =========

Dropping the hub's buffer saved 5 ps of trunk but left an edge of 113.7 ps at the dividers (111.5 ps at the typical corner, over its 60 ps limit), which slowed each divider from 66 to 77 ps.
The tree builder sized most gates again: 512 of the 2,036 gates kept the strong cell, and 1,620 still drive one or two levels of buffers.
The copies for every 24 registers loaded the enables, and the setup repair of ``cts_repair`` added 2,046 buffers where the baseline's added 5.
The gains, 17 ps on clk_queue and 6 ps on clk_sched, lie within the spread between draws of the tree builder described under (d), and clk_line moved to an SRAM pin behind its ``BUFx8``.
A stronger stage does not pay either: a ``BUFx24`` on a 160 um step was no faster than a ``BUFx16f`` in (b), and a longer step adds wire delay that grows with the square of its length.

Clock ports above the hub (d)
-----------------------------

The breakdown of (a) puts 140 ps before the hub, 27% of the delay, because the clock enters at the west end and every register waits for the way to the hub.
With ``CLOCK_PORT_HUB=1``, ``clk_line`` and ``clk_scan`` stand on the north edge above the middle of the bank row (x = 364.2 and 368.2 um), the line root mux below them, and the trunk becomes two ``BUFx16f`` over about 106 um to the hub.
This moves two ports of the interface, so the stages from the floorplan on ran again on this branch from the same netlist (placed setup +45.4 ps, against +30.9 ps for the baseline's placement).
In shift, ``clk_scan`` now reaches the fabric root mux at the west end over a trunk of two ``BUFx16f`` on M6 and M7, and the fabric's delay chain shrinks from 17 buffers to 7.

===================== ========= ========= =========
stage                 clk_line  clk_queue clk_sched
===================== ========= ========= =========
port and root mux     27.3      27.3      27.3
trunk                 53.0      52.9      52.9
line wait             17.6      .         .
hub                   39.6      .         .
divider to bypass mux .         118.8     102.2
tree                  328.4     224.2     233.2
clock gate            19.8      32.2      35.8
total                 485.8     455.4     451.4
===================== ========= ========= =========

The trunk gave up 60 ps, but on this placement the trees below the hub came out 7 to 29 ps deeper and the queue's bypass mux 16 ps slower, so the clocks gained 27.5, 37.7 and 27.1 ps.
Four more draws of the tree stage on the same placement, which differed only in the scan leg that the functional mode does not time, gave 489.9 / 465.0 / 460.7 ps, 468.8 / 443.8 / 435.4 ps, 489.7 / 464.6 / 461.1 ps and 489.4 / 463.7 / 458.1 ps, so the tree builder alone moves these figures by up to 21 ps.
The fabric clock's latest register is now its reset synchronizer, placed with the clock unit in the middle, at 176.7 ps against a limit of 350 ps.
The floorplan check, which follows the variable, passed on this placement.

Checks and repair
-----------------

The own checks on the ``cts_repair`` databases, at the slow corner with the placement estimate, in ps:

==================================== ===================== ===================== ===================== =====================
figure                               (a) baseline          (b) spines            (c) fewer stages      (d) ports above hub
==================================== ===================== ===================== ===================== =====================
insertion, line / queue / sched      513.3 / 493.1 / 478.5 576.8 / 531.4 / 521.4 510.8 / 476.1 / 472.7 485.8 / 455.4 / 451.4
skew within the trees, func          26.6 / 34.2 / 20.2    170.4 / 75.8 / 64.2   23.1 / 20.3 / 26.1    31.4 / 27.2 / 17.8
crossings, func                      -37.5 to 35.6         -80.0 to 76.8         -39.4 to 40.4         -35.6 to 33.4
crossings, shift                     -28.4 to 27.4         -89.7 to 86.5         -17.5 to 18.5         -28.4 to 26.2
clock skew check, func / shift       pass / pass           fail / fail           pass / pass           pass / pass
insertion, clk_scan in shift         534.3 (fabric)        581.6                 534.3 (fabric)        500.2 (see below)
slowest clock edge, typical          42.1 (SRAM pin)       42.8 (SRAM pin)       111.5 (divider)       42.1 (SRAM pin)
slowest register clock edge, typical 31.7                  32.2                  32.2                  34.5
setup / hold after ``cts_repair``    +21.3 / +12.5         +24.5 / +12.0         +29.6 / +9.8          +19.0 / +12.6
==================================== ===================== ===================== ===================== =====================

In (a) and (c) the latest clk_scan pins in shift are the fabric registers, which the 17 delay buffers place 16 and 19 ps after the latest line register.
The ``cts_repair`` run of (d) kept the baseline's 17 delay buffers, spread from the port to the mux without trunk buffers, and put the fabric registers at 1,110 ps in shift, so its insertion in shift is not valid.
With the trunk buffers and 8 delay buffers (tree stage only) the fabric registers stood at 504.5 to 507.1 ps in shift against line registers at 446.5 to 479.7 ps, at 24.7 ps a delay buffer.
With 6 they stood at 459.6 to 462.3 ps against line registers at 469.1 to 500.6 ps, where the insertion check in shift read 500.6 ps at a line register and the skew check in shift passed at 32.2 ps.
The flow takes 7 for this variant, and with 7 (tree stage only) the fabric registers stood at 484.8 to 487.5 ps against line registers at 469.3 to 500.2 ps, near their middle as on r17, with 500.2 ps of insertion in shift and a worst skew in shift of 30.9 ps.

Result
------

No structure reaches 420 ps at the tree's estimate.
The spines are later and break the skew limit, and the fewer trunk stages break the typical slew limit at the dividers, so neither is kept.
Only the clock ports above the hub gain in every draw, 17 to 49 ps over five draws (about 30 ps on average), at the baseline's skew and slew and without damage at ``cts_repair``.
The flow keeps it behind ``CLOCK_PORT_HUB`` (0 by default), because it moves ``clk_line`` and ``clk_scan`` off the west edge, where the interface notes still place them.
The floorplan check follows the variable.
The spines stay behind ``CLOCK_SPINE`` (0 by default).

What remains after (d) is the tree below the hub, 224 to 328 ps, and the divider path of about 100 ps, which the tree builder's balancing and the gates' buffers set, not the way along the strip.

Not run: routing of any attempt, the fast corner, sign-off, and a ``CTS_MAX_SLEW`` above 40 ps, which might save a level but must keep the routed typical slew under 60 ps.
