r07: own checks on spoiled inputs
=================================

The own checks (``make srs-own-checks``) cover the targets that sign-off does not measure: utilization and core aspect, clock skew within each tree and across the crossings of ``clk_line``, ``clk_queue`` and ``clk_sched`` in both modes, insertion delay, the SLVT share, a scan shift through all eight chains of the placed netlist, and a four-state reset simulation.
Each was run once on a good input and once on a spoiled copy, to see it fail.
The whole set took 51 s on the current placed database, with 40,061 register clock pins.

No clock tree had been built by the flow yet, so the clock checks were developed on a scratch database with a default tree (``clock_tree_synthesis`` with no options on an earlier placed database, with a core of 600.75 x 120.15 um).
That tree puts the dividers deep in the line tree, so its queue and scheduler trees start about 400 ps after the line tree, and the functional skew and insertion checks fail on it as they should.
The spoiled inputs below were chosen so that a check passing on the good input fails on the spoiled one.

Results
-------

====================== =========================================== ================================= =================================
check                  spoiled input                               good input                        spoiled input
====================== =========================================== ================================= =================================
utilization            database with 2,500 um2 of unplaced buffers  51.9%, pass                       55.3%, fail
SLVT share             database with half the logic cells swapped   7.9%, pass                        52.0%, fail
                       to SLVT
clock skew, shift      shift constraints with the queue delay       34.8 ps, pass                     141.4 ps, fail
                       cell annotated at 150 ps
insertion delay, func  functional constraints with 250 ps of        ``clk_fabric`` 156.0 ps           ``clk_fabric`` 406.0 ps, fail
                       source latency on ``clk_fabric``
clock checks           placed database without a tree               (not applicable)                  fail, one net drives 17,125 pins
scan shift             netlist with the first flop of chain 2 on    8 chains pass                     chain 2: 64 of 64 bits wrong
                       a scan enable tied low
scan shift             netlist with the second flop of chain 5 on   8 chains pass                     chain 5 broken in the trace
                       a scan input tied high
reset                  RTL with the reset of the encapsulator's     0 unknown cycles                  15 unknown line cycles, fail
                       output valid removed
====================== =========================================== ================================= =================================

Lines printed
-------------

The utilization and SLVT checks on the spoiled database::

  standard cells 165244, 28080 um2; macros 11849 um2; fill and decap left out: 0
  utilization 55.3%, limit 52%
  UTILIZATION FAIL
  SLVT cells 81530 of 156800, share 52.0%, limit 35% (8444 taps, fill and decap left out)
  SLVT SHARE FAIL

The skew check in shift mode, with the queue tree's shift leg delayed::

  clk_scan through the clk_queue tree: skew 23.5 ps, arrivals 692.1 to 715.7 ps
  clk_line to clk_queue: 21151 register pairs, skew 109.2 to 141.4 ps
    141.4 ps from u_queue_manager/u_write_buffer/entry_data[525]$_DFFE_PP_/CLK to u_queue_manager/g_bank[5].u_bank/u_macro/clk
  clk_queue to clk_sched: 500 register pairs, skew -137.2 to -119.9 ps
  clock skew (shift): worst 141.4 ps, limit 80 ps
  CLOCK SKEW FAIL: 6 over the limit

The insertion check with a late fabric clock, and the clock checks on the placed database::

  clk_fabric: insertion 406.0 ps, limit 350 ps, at u_register_bridge/u_core_reset_sync/stage1$_DFF_P_/CLK
  INSERTION DELAY FAIL: 4 over the limit
  INSERTION DELAY FAIL: no clock tree: one net drives 17125 register clock pins

The scan shift with a scan enable tied low, and with a cut chain::

  chain 2 cycle 6479: scan_out x, expected 0
  chain 2: 64 bits compared, 64 mismatches
  SCAN SHIFT FAIL: 1 chains do not shift
  SCAN SHIFT FAIL: chain 5 is broken after 1 flops: net _029700_ reaches 0 scan stages ()

The reset simulation with an unreset output valid::

  15.072 ns: egr_valid x, egr_trib 00000
  16.014 ns: egr_valid x, egr_trib 00000
  rtl: 15 line and 0 fabric cycles with an unknown control, 129 answers
  RESET X FAIL: a control output is unknown after reset, or the run did not end cleanly

A constraint that the timer could not read stopped the skew check with a Tcl error and exit 2, which the make rule counts as a failure.

Notes
-----

Skew is taken between late rising arrivals at register and SRAM clock pins, so the derates cancel.
Within a tree it is the spread of those arrivals, and across a crossing it is the capture arrival less the launch arrival for every register pair that a timing path joins.
The crossing pairs are found in functional mode and written beside the results, and the shift run reads them, because every register is on ``clk_scan`` in shift.
No path runs from ``clk_sched`` to ``clk_queue``.

The scan shift runs zero-delay with the kit's models, 6,543 cycles in about 12 s, and gave the same result on the netlist with the scratch clock tree, so the buffered clock does not race the data.
The reset simulation checks from the release of both resets, so a control flop that is left unknown through the reset sequence is found even where its value is flushed a few cycles later.

Not checked yet: the skew and insertion checks passing on a real tree, the parasitics from global routes or a SPEF (only the placement estimate was used), and a routed netlist.
