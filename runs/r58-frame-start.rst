r58: frames held back from fetches without a bound, and the layout of the eight-word write queues closed
===========================================================================================================

r58 is the RTL of commit cd5ad1a laid out by ``make srs-final`` on 7 threads with the flow of commit 4d6fab2. The
stages up to ``scan_swap`` ran from an empty build folder; the run was taken up again from ``global_place`` once the
placement density had changed (below).

Underrun inside a frame
-----------------------

With a calendar that requests one tributary alone for 1 to 60 line cycles and then another, and every client kept
backlogged by packets of 64 to 259 bytes, the encapsulator underran inside a frame on the RTL of 5aa757b (r57). A
frame starts only on a settled ring, one whose allocation has held 8 words for 6 line cycles, and the rule assumed
that every word allocated before then returns in time. A word fetched for the ring before its tributary's requests
began is not urgent, however: it waits in its read channel behind the urgent reads of other tributaries and in every
queue cycle in which its bank's write queue takes the bank, and turns urgent only one or two line cycles after the
tributary's first request reaches stage 1. The frame started on the settled ring and its third word came a cycle
after stage 6 needed it.

Trials ran on private builds of the bench (not in the tree) with ``switch_calendar`` at packets of 64 to 259 bytes
and up to one idle frame after each (the probe ``+test=switch_short``), 20 clients unless named:

==================================================================== =================================================
RTL                                                                  result
==================================================================== =================================================
5aa757b (r57)                                                        underruns in 19 of 400 seeds; 1 of 150
                                                                     ``switch_calendar`` seeds
urgent notes cleared when no request is left in stages 1 to 3 alone  underruns in 13 of 200 seeds
and frames held while one of the first 9 words waits on a fetch      no underrun in 1,400 seeds, nor in 150
without a note                                                       ``switch_calendar`` seeds; but the ``drops``
                                                                     run (seed 3 after seed 4, the write room case)
                                                                     lost client 19's 187-byte packet, the packet
                                                                     that r56's write queues of six words refused
the same on the first 4 words                                        underruns in 3 of 400 seeds
the same on the first 6 words (cd5ad1a)                              no underrun in 1,400 seeds, 150
                                                                     ``switch_calendar`` seeds, nor at 32 clients in
                                                                     200 seeds and the ``alone`` run; ``drops`` passes
==================================================================== =================================================

Holding frames on 9 words moved the reads enough for the write room case to refuse a packet again, so the margin of
the eight-word write queues in that traffic is small; 6 words is the least window that held every seed tried. The
new bench case ``switch_short_frames`` (in the ``calendar`` run, seeds 7 and 19) fails on 5aa757b (underrun on
tributary 12) and passes on cd5ad1a. ``make function`` on cd5ad1a: bench 17 of 17, coverage 99.54% of the lines and
98.99% of the branches, mutants 25 of 30 (survivors 0, 3, 5, 20 and 28, as before). ``make bench-clients``
(32 clients) passes.

Not covered: a tributary with a frame in progress whose requests pause leaves the urgent set, and a word fetched for it
then has no bound of its own on its return until the requests resume (specification, Encapsulator). No seed tried
showed it.

Layout
------

The core is sized for 13.5% growth (``CELL_GROWTH``), the largest whose die stays under 132,000 um2: 809.78 x
162.81 um, 131,840 um2; a row more gives 132,271 um2. Synthesis gives 44,447 um2 of cells.

====================================== ============================================================================
trial                                  result
====================================== ============================================================================
x1: RTL with the 9-word hold, density  skew after the clock balance stage 72.0 and 67.7 ps (pass), but insertion
0.62, clock balance without the slack  616.0, 584.6 and 535.4 ps, utilization 52.3%, and the flow's final setup
rule                                   -20.2 ps: the fetch lanes' ``choice`` registers sat on an early leaf that
                                       the stage made 24 ps later, and launched the fetch tags short
clock balance with a slack rule of     on x1's routed database: 682 leaf nets balanced, 19 left for their launch
10 ps                                  slack, clk_line spread 85.9 ps; the rule was set to 5 ps
``repair_clock_tree`` on r57           its one round was undone, spreads unchanged; not used
x2: a clustered scan_en tree and       global route 68,320 um2 (x1: 68,224) and -6.0 ps; not used
``set_opt_config -spend_slack 1``
x3: the clustered scan_en tree alone   68,224 um2 at global route, the 608 um2 saved at placement taken back by
                                       later repair, and 59 violations left by detailed routing; not used
r58 at density 0.62                    82 routing violations in one spot on the south edge (x 350 to 450 um,
                                       M6 end-of-line keep-outs on about twenty nets); three further router
                                       calls with those nets torn up left 69, 89 and more
global-route adjustment 0.15 on M6     -3.0 ps and 68,115 um2 at global route; stopped once 0.60 had routed
r58 at density 0.60                    global route +13.6 ps, 68,143 um2; detailed routing 0 violations; the
                                       clock balance stage found no early leaf net
====================================== ============================================================================

The route close stage, which calls the router again on the nets that its report names and fails if a violation is
left, stays in the flow, so that a layout with shorts fails there and not in the extraction of the clock stage.

Figures of r58
--------------

================================== =================================================================
figure                             r58
================================== =================================================================
synthesis                          44,447 um2 of cells
floorplan                          core 808.70 x 161.73 um, die 809.78 x 162.81 um, 131,840 um2
global route                       +13.6 ps setup, 68,143 um2 with the macros
detailed route                     0 violations
clock balance                      no leaf net more than 72 ps early; nothing changed
final stage (flow)                 +0.80 ps setup, +18.66 ps hold
================================== =================================================================

Own checks (``make srs-own-checks`` on the database of the last timing round with the final SPEF and netlist): 8
passed, 3 failed.

- Skew at the slow corner: clk_line 54.6, clk_queue 40.5, clk_sched 20.8, clk_fabric 1.5 ps; at the fast corner 50.0,
  27.8, 17.0 and 2.0 ps; the crossing pairs and the trees in shift pass (r57: 95.7 and 86.4 ps on clk_line and
  clk_queue).
- Insertion delay: 553.8, 528.9 and 501.9 ps on the line, queue and scheduler clocks and 557.9 ps on ``clk_scan``,
  under r56's 588.8, 566.9, 523.8 and 593.0 ps, and over the 420 ps target (fail, pending row).
- Utilization 52.1% against 52% (fail): 56,314 um2 of standard cells and 11,849 um2 of macros on a core of 130,792 um2;
  52% would leave 56,163 um2 of cells, 151 um2 less.
- SLVT share, scan shift, four-state reset and divider phase pass.

Sign-off on r58
---------------

Pieces of ``signoff run signoff/srs.toml``, each with its own ``--out``, on r58's final DEF and GDS:

================================================================= ====================================================
piece                                                             result
================================================================= ====================================================
``--only goals,placement,size,macros,grid,structure,crossings,    structure 7 of 7, equiv 6 of 6, placement 4 of 4,
equiv -j 2``                                                      crossings 7 of 7, grid 7 of 7, macros 11 of 11; size
                                                                  OPEN (269,926 cells, pending row); goals ERROR only
                                                                  on the bench figure, which this piece does not run
                                                                  (die 131,840.9 um2 passes)
``--only lvs``                                                    PASS, 7 of 7 (698 s)
``--only drc -j 4``                                               PASS, 3 of 3, the deck on 276 of the die's 1,377
                                                                  windows (3,578 s)
``--only corners,parasitics,slack,electrical -j 3``               sessions ended at this record: functional at the
                                                                  slow, typical and fast corners (below); the shift
                                                                  sessions and the group verdicts had not ended
``--only routing,rtl,antenna -j 4``                               not ended at this record (running 110 minutes)
``--only gatesim``                                                stopped after a few minutes to leave memory for LVS;
                                                                  not run
power and IR drop                                                 not run
================================================================= ====================================================

Timing sessions, read from their tables (``sta.tsv``, worst slack in ps):

============ ======== ======= ==================================================================================
session      setup    hold    worst hold end
============ ======== ======= ==================================================================================
func, SS     +9.6     +18.6   scan-in hop in the fetch lanes (``issue_tag[7]`` from ``allocated[45]``)
func, TT     +252.2   +10.5   scan-in hop in the fetch lanes (``spare[17]`` from ``above[17]``)
func, FF     +335.4   +3.2    scan-in hops between store entries; ``word_data`` from ``return_data`` +10.9
============ ======== ======= ==================================================================================

Excerpt of the LVS and DRC pieces::

  PASS  lvs          7 of 7 items passed, 698 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  drc          3 of 3 items passed, 3578 s
          note: the deck ran on 276 of the die's 1377 windows; --seed draws others
