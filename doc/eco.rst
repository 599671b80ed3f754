Salween-SRS engineering changes
===============================

Timing closure of ``srs`` ends in a scripted repair stage on the routed database, which is part of the flow and runs on every build.
A change asked for after the design is frozen enters as an engineering change order (ECO) instead, on top of the frozen design and without editing it.
No ECO has been made, and ``eco/`` holds none.

Repair on the routed database
-----------------------------

After detailed routing and the clock stage below, the flow runs four repair rounds, each a stage of its own (``flow/flow.mk`` and ``tools/backend.mk``), with the script and the tool named in the tool notes in ``tools/``.
Each round extracts the routed wires, repairs hold to a margin of 5 ps and then setup, routes the changed nets again, and takes back a round that leaves the timing worse.
It then checks antennas and the stage checks of every stage (no unconstrained endpoint, legal macros, every supply pin on its net).

============== ====== ====== ====================================================================
stage          mode   corner reason
============== ====== ====== ====================================================================
eco_shift      shift  fast   hold between the fabric and line registers, which share ``clk_scan``
eco_shift_slow shift  slow   the same paths at the slow corner
eco_fast       func   fast   hold left by the repairs on placement estimates
eco            func   slow   setup last, with ``scan_en`` freed of its case analysis
============== ====== ====== ====================================================================

Each round reads one corner in a session of its own, because with two corners in one session the divided clocks take the slow corner's latency up to their dividers at the fast corner too.
The shift round at the fast corner adds hold uncertainty at the clock pins that the flow's pattern pairs name (``SHIFT_HOLD_GAP``: 20 ps at the register bridge, 5 ps at the delineator's ingress captures, 10 ps at the register block's late-drop captures, which r54's sign-off read 2.8 ps short in the functional mode and 3.1 ps in shift): 20 ps at the register bridge because on r17 the sign-off read the hold of the bridge's captures from the AHB slave about 12 ps worse than the round's own extraction, and with 12 ps a probe of r29, loaded as the sign-off loads it, still read them up to 1.9 ps short.
The functional round at the fast corner adds 10 ps in the same way at the queue manager's captures of the returned words (``FAST_HOLD_GAP``, ``word_data`` from ``return_data``), which r57's sign-off read 1.7 ps short in the functional mode at the fast corner where that round had left its margin of 5 ps, and the last round keeps that padding as it keeps the shift round's.
Each round reads the constraints again once the routed wires are extracted and read back, so that the port budgets, which the constraints set from the mean clock arrival, follow the routed tree as in the sign-off, which reads its SPEF before the constraints.
The last round frees ``scan_en`` so that the timer sees the slew on the scan-enable tree, which both constraint files otherwise hold constant, and holds it again before its checks.
Before the four rounds the stage ``clock_eco`` (``tools/clock_eco.tcl``) mends clock nets that routing left slow, so that the rounds repair hold on the clocks as they end.
It extracts the routed wires at the slow corner, takes every clock net whose slew at a load passes 100 ps (``CLOCK_ECO_SLEW_PS``), routes it again on M6 and M7, whose resistance per micron is about 60% of that of M4 and M5, gives its driver the strongest clock buffer (BUFx16f) and the clock gate in front of that driver an ICGx4, legalizes these cells with every other cell held, and routes their nets again.
It fails on any routing violation, and prints each net's slew before and after; skew and insertion delay are judged by the own checks.
On r55 the first net behind one store entry's clock gate ran 310 um of wire from a BUFx8 and read 178 ps of slew, and put clk_line's skew at 88.0 ps; after the stage the net read 94 ps and the skew 72.5 ps.
On r55 the stage first ran after the rounds; the branches it made earlier launched scan hops into other store entries, and the sign-off then read hold in shift at the fast corner 17.7 ps short, so it now runs first.
After it the stage ``clock_balance`` (``tools/clock_balance.tcl``) makes early leaves of the trees later: it extracts the routed wires at the slow corner, and every leaf net of ``clk_line``, ``clk_queue`` or ``clk_sched`` that drives a register clock pin more than 72 ps (``CLOCK_BALANCE_SPREAD_PS``) before the latest pin of its clock, the dividers aside, gets a chain of BUFx4 in front of its loads, one for each 22 ps that its earliest pin lacks, placed at the net's driver and legalized with every other cell held; the split nets are routed again, and the stage fails on any routing violation.
A net is left, and named, where the chain would take its latest pin past the latest of its clock, or where a register on it launches a path whose setup slack would not keep 5 ps after the chain (``CLOCK_BALANCE_SLACK_PS``).
On the layout of the eight-word write queues at a placement density of 0.62 only 467 of clk_line's 52,961 registers arrived more than 80 ps before the latest, and the clk_queue tree's spread of 86.4 ps came from the clock pins of two banks; there the stage put a buffer before 178 leaf nets and left spreads of 71.8 and 69.0 ps, and without the slack rule the fetch lanes' choice registers on an early leaf launched the fetch tags 20.2 ps short after the rounds.
The rounds that follow repair the hold that the later leaves move.
After the last round the stage ``case_slew`` (``flow/case_slew.tcl``) repairs slew and load on the nets behind ``scan_mode``, which both constraint files hold constant, so the timer gives those nets no slew and no round repairs them.
It extracts the routed wires at the slow corner, frees the ports of ``CASE_SLEW_PORTS`` of their case analysis, repairs the nets over the flow's limit of 290 ps, legalizes the new and resized cells with every other cell held, routes their nets again, and fails on any routing violation.
On r60 the sign-off read 332.1 ps against 320 ps on the D pin of the ``scan_mode`` synchronizer's first stage, behind a BUFx3 that also drives the select inverters of the queue and scheduler bypass muxes; the flow's extraction read 377.4 ps there with the case analysis lifted, and the stage resized one cell and added one buffer (r61).
The final stage then fills the rows and writes the DEF, the netlist and the SPEF, and the GDS is merged from the DEF.

These rounds, the clock stages and the slew stage are the last timing, hold, skew and slew fixes of closure.
They change only sizes and buffers, and they run again whenever ``make srs-final`` rebuilds the layout, so they are not an ECO.

Changes after the freeze
------------------------

A frozen design is a commit from which ``make srs-final`` rebuilds the routed database, and its RTL, constraints and layout scripts are never edited for an ECO.
An ECO named NAME consists of the following:

- a folder ``eco/NAME/`` with any RTL or testbench change as a patch against the frozen files
- a layout script in ``eco/NAME/`` that edits the frozen routed database
- a sign-off configuration ``signoff/srs-NAME.toml``
- make targets of its own, which build the ECO's database from the frozen one and run its sign-off

Make copies the frozen RTL and testbench into the build folder, applies the patch to the copy, runs the bench on it, and synthesizes the copy as the reference of the equivalence check.
The layout script reads the frozen routed database, makes the change by database commands (cells added, removed or reconnected), places new cells legally, routes the touched nets again incrementally after their old wires are removed, and writes a database of its own.
The repair round and the final stage then run on that database as they do in the flow, and the own checks run on the result.
``make signoff`` rebuilds the frozen design and every ECO on top of it, and runs the sign-off on each.

The floorplan places no spare cells, so a metal-only change can only rewire cells that are already placed, and a change that adds logic is made on all layers.

Sign-off of an ECO
------------------

The ECO's configuration includes the same locked limits (``signoff/srs.limits.toml``) as the frozen design, names the ECO's files, the patched RTL copy and its synthesized netlist, and adds a ``[frozen]`` table and the ECO's own targets as goals.
The ``[frozen]`` table names the frozen design's final DEF as its start and lists what must stay unchanged since then, and the sign-off fails when any of it has changed.

================= =====================================================================================================
item               unchanged since the start
================= =====================================================================================================
``ports``          the ports
``netlist``        every cell and connection
``clock_tree``     the clock tree's cells, places and sinks
``logic``          the logic, where only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may differ
``placement``      every start cell, neither moved nor removed
``base_layers``    the same cells in the same places, fill included, as a metal-only change needs
``pins``           the pin shapes
``pin_order``      the edge and order of the pins
``outline``        the die and the core
================= =====================================================================================================

================================ ===================================================================================
kind of change                   items kept
================================ ===================================================================================
timing or hold repair            ``ports``, ``logic``, ``pins``, ``pin_order``, ``outline``
functional change, all layers    ``ports``, ``pins``, ``pin_order``, ``outline``, and ``clock_tree`` where no register is added
metal-only change                ``ports``, ``placement``, ``base_layers``, ``pins``, ``pin_order``, ``outline``, with the metal and via layers that may change
================================ ===================================================================================

Objects that must differ, such as a replaced cell, are listed as exceptions, each with its reason.
The sign-off reports the cells added, removed, resized and moved and the nets routed again, and the ECO's run record gives these figures, the sign-off verdict and what failed or was not run.
A miss of the ECO stands in ``signoff/pending`` under the ECO's own name.
