r60: write queues of three words take their bank from urgent reads, and the layout of that RTL
==============================================================================================

r60 is the RTL of commit 71c4890 laid out by ``make srs-final`` from an empty build folder on 7 threads, with the flow
of commit fc51a58, whose only change is the width of the core (below). The run was made twice with the same commit and
threads, the first time in a session that ended before its sign-off did; the second run's synthesis, floorplan and
global route figures equal the first's to the last digit, and every figure below is the second run's.

Refusals in ordinary traffic
----------------------------

On the RTL of a8bcfde (cd5ad1a's logic, r58), packets that fit their queues were refused at a word in traffic of random
lengths at up to one word a line cycle. The reads of requested tributaries took a bank whatever its write queue held,
and the write queue wrote only in a queue cycle that no read took. With the tributaries in turn, the queues of
neighbouring clients put their tails on one bank by chance, the ingress then brought that bank up to two words a queue
cycle, and with urgent reads in three of seven queue cycles the admission's bound of the eight-word write queue reached
seven at a word of the second ingress word of a queue cycle, which refuses an open packet at that word. DROPS counted
it, the rest of the packet was discarded, and the tributary sent the client's next packet first.

The mend (rtl/srs_queue_write.sv, ``take_all``; rtl/srs_queue_read.sv, ``write_take_all``): a bank write queue that was
not written in a queue cycle and holds three words or more at the edge that ends it takes its bank from the urgent reads
as well in the next queue cycle. Such a queue is written at least every other queue cycle, unless a read of its head's
place holds the write up, and an urgent read never waits for a write in two queue cycles in a row. The admission's bound
is unchanged: it takes no credit for the write that the take brings, because a read of the head's place can hold that
write up (design review DR-52).

Trials
------

Each trial ran on a private bench build (not in the tree) of the RTL named. The ``room`` case
is ``drops_write_room`` alone (paced streams of 64 to 200 bytes with about a third of the frames idle on every
tributary, the ingress at random in half the line cycles for 12,000 line cycles and then the tributaries in turn, one
word a line cycle, for 6,000, and a random tributary requested in every line cycle); the backlogged cases are
``drops_backlog_room`` (every client kept at eight packets, a random tributary taken in every line cycle, the calendar
held for 2,000 line cycles and then random, or four tributaries in turn), at random lengths up to a random bound and at
112 bytes; ``switch_short`` is the ``switch_calendar`` traffic with packets of 64 to 259 bytes.

=========================================== ===========================================================================
RTL                                         result
=========================================== ===========================================================================
a8bcfde (r58's logic)                       ``room``, 20 clients: refusals at 5 of seeds 1 to 1,600 (391, 1035, 1061,
                                            1295, 1435); 32 clients: none at seeds 1 to 300; backlogged cases: none at
                                            seeds 1 to 60 at 20 clients, 1 to 40 at 32
take at two words                           ``room``, 20 clients: 1 of 1,600 (1295); ``switch_short``: no underrun at
                                            seeds 1 to 400
take at three words (71c4890)               ``room``, 20 clients: 2 of 1,600 (1295 and 1435); 32 clients: none at seeds
                                            1 to 150; backlogged cases: none at seeds 1 to 60 at 20 clients, 1 to 40 at
                                            32; ``switch_short``: no underrun at seeds 1 to 400
take at four words                          ``room``, 20 clients: 1295 and 1435 still refuse
=========================================== ===========================================================================

The two seeds that still refuse with the take at three words each lose a word of an open packet in the second ingress
word of a queue cycle, late in the turn phase: the ingress brought the bank more than one word in every two queue cycles
for several queue cycles while urgent reads took it in the others, which the take slows but cannot stop. They are listed
misses: ``make bench-misses`` runs them on the bench of ``make bench`` and fails while either refuses.

Three words was kept over two, which refused one seed fewer, because a take at two words takes the bank from the urgent
reads whenever two words wait, and every take comes out of the encapsulator's refill budget (specification,
Encapsulator); that cost was not measured. Deeper write queues (twelve words) were not tried: sixteen more entries in
r57 added 812 um2 at synthesis, so 32 more would add about 1,600 um2, and r58 already stood 151 um2 of cells over 52% of
a core that the die goal leaves no room to grow.

At 32 clients the backlogged cases refuse too, on both RTLs (below): seed 310 of ``backlog`` loses client 29's 66-byte
packet at line cycle 10414 on a8bcfde and on 71c4890 alike, with 41 of the queue's 64 words in use, and seed 276 of
``backlog_fixed`` loses client 22's 112-byte packet on a8bcfde alone. The mend therefore does not cover every refusal of
backlogged traffic at 32 clients. ``make bench-clients-misses`` runs seed 310 on the bench of ``make bench-clients``
and fails while it refuses.

Bench
-----

- ``drops`` repeats the write room case at seeds 391, 1035 and 1061 after seed 3.
- ``alone`` (``make bench-clients``, 32 clients) runs a backlogged case at seed 5 after the write room case at seed 4.
- ``+test=room``, ``backlog``, ``backlog_fixed`` and ``backlog_turn`` run one case alone.

The ``drops`` run (seed 4, as the bench group runs it) on a private build of a8bcfde's RTL with this commit's bench fails
at each of the three new seeds, and passes in the bench group on 71c4890. The room case alone on that build::

  seed 391:  BENCH ERROR at 13320.464 ns (line cycle 14153): client 7: packet (138 bytes, tag tributary 7 serial 40
             length 138) was lost or overtaken by the packet on egress tributary 7; its queue held at most 33 of 96 words
  seed 1035: BENCH ERROR at 15031.522 ns (line cycle 15971): client 17: packet (108 bytes ...) was lost or overtaken
  seed 1061: BENCH ERROR at 14705.875 ns (line cycle 15625): client 13: packet (95 bytes ...) was lost or overtaken

``make bench-misses`` on 71c4890::

  room seed 1295: FAIL, BENCH ERROR at 14452.699 ns (line cycle 15356): client 13: packet (85 bytes, tag tributary 13
  serial 47 length 85) was lost or overtaken by the packet on egress
  room seed 1435: FAIL, BENCH ERROR at 16703.992 ns (line cycle 17748): client 19: packet (162 bytes, tag tributary 19
  serial 64 length 162) was lost or overtaken by the packet on egress

Further runs on private builds with this commit's bench, 32 clients:

=========================== ======================================================================================
RTL                         result
=========================== ======================================================================================
a8bcfde                     room case, seeds 301 to 600: all pass; the three backlogged cases, seeds 1 to 400: 2 of
                            1,200 refuse (``backlog`` 310, ``backlog_fixed`` 276)
71c4890                     ``switch_short``, seeds 1 to 400: no underrun; room case, seeds 1 to 150: all pass; the
                            three backlogged cases, seeds 1 to 400: 1 of 1,200 refuses (``backlog`` 310)
=========================== ======================================================================================

``make function`` on 71c4890::

  PASS  bench        17 of 17 items passed, 314 s
  PASS  coverage     3 of 3 items passed, 374 s
  OPEN  mutants      1 of 2 items passed, 930 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Coverage reads 99.54% of the lines (3,252 of 3,267) and 98.99% of the branches (785 of 793); 19 of 20 mutants in
control are caught, and the five survivors of the draw are those of cd5ad1a (pending row).

Layout
------

The die goal leaves no room for a row more, so the floorplan now widens the core to the largest width whose die stays
within 131,999 um2 (``DIE_AREA_GOAL``), in place of r58's core sized by ``CELL_GROWTH`` alone: 809.62 x 161.73 um, 0.92 um
wider than r58's, and a die of 810.70 x 162.81 um, 131,990 um2. The rest of the flow is r58's.

================================== ================================== ==================================
figure                             r58 (cd5ad1a)                      r60 (71c4890)
================================== ================================== ==================================
synthesis                          44,447 um2 of cells                44,463 um2, 271,096 cells, 77,057
                                                                      registers
floorplan                          core 808.70 x 161.73 um, die       core 809.62 x 161.73 um, die
                                   131,840 um2                        810.70 x 162.81 um, 131,990 um2
global route                       +13.6 ps, 68,143 um2               +8.58 ps, 68,025 um2; 1,202 tracks
                                                                      over the adjusted capacity on
                                                                      1,176 edges, none short of free
                                                                      tracks
detailed route                     0 violations                       0 violations
clock eco                          not recorded                       45 leaf nets over 100 ps of slew:
                                                                      drivers to BUFx16f, gates to
                                                                      ICGx4, 186 nets routed again
clock balance                      no early leaf net                  no early leaf net
final stage (flow)                 +0.80 ps setup, +18.66 ps hold     +1.54 ps setup, +17.37 ps hold
================================== ================================== ==================================

Own checks (``make srs-own-checks`` on the database of the last timing round with the final SPEF and netlist): 9
passed, 2 failed.

- Utilization 52.0% (56,206 um2 of standard cells, 11,849 um2 of macros, core 130,940 um2), pass; r58 read 52.1%.
- Skew at the slow corner: clk_line 69.3, clk_queue 70.6, clk_sched 31.5, clk_fabric 1.2 ps; at the fast corner 54.6,
  46.3, 18.7 and 1.0 ps. Crossing pairs -44.8 to +33.5 ps (func) and -53.9 to +42.9 ps (shift) at the slow corner,
  -43.4 to +35.7 and -43.6 to +35.9 ps at the fast corner. All pass against 80 ps.
- Insertion delay 584.3, 574.1 and 520.4 ps on the line, queue and scheduler clocks and 588.3 ps on ``clk_scan``
  (fail). That is over the 420 ps target, and over r58's 553.8, 528.9, 501.9 and 557.9 ps by 30.5, 45.2, 18.5 and
  30.4 ps, figures that this layout was to keep: a miss.
- SLVT share 9.4%, scan shift (8 chains, no mismatch), four-state reset and divider phase (142 edges) pass.

The insertion delay rose across each tree, not on one branch: the earliest register of clk_line is clocked at 515.0 ps
against r58's 499.2, of clk_queue at 503.5 against 488.4, and of clk_sched at 488.8 against 481.1. The latest
registers are a store entry of the encapsulator behind a gate copy (clk_line) and entry 0 of bank 3's write queue
(clk_queue). The cause above the leaves was not traced. One trial on the first r60 database, a clock eco that resized
nothing and rerouted leaf nets over 70 ps of slew, made clk_line's latest register 595.8 ps and the balance stage
then added 201 buffers; it was dropped. No second placement or clock tree was run for this RTL.

Sign-off on r60
---------------

Pieces of ``signoff run signoff/srs.toml``, each with its own ``--out``, on r60's final DEF and GDS:

================================================================= ====================================================
piece                                                             result
================================================================= ====================================================
``--only goals,placement,size,macros``,                           structure 7 of 7, equiv 6 of 6, grid 7 of 7, macros
``grid,structure,crossings,equiv -j 2``                           11 of 11, placement 4 of 4, crossings 7 of 7; size
                                                                  OPEN (270,204 cells, pending row); goals ERROR only
                                                                  on the bench figure, which this piece does not run
                                                                  (die 131,990.4 um2 passes)
``--only lvs``                                                    PASS, 7 of 7 (821 s)
``--only drc -j 4``                                               PASS, 3 of 3, the deck on 279 of the die's 1,394
                                                                  windows (4,443 s)
``--only corners,parasitics,slack,electrical -j 2``               slack 48 of 48, corners 11 of 11, parasitics 3 of 3;
                                                                  electrical FAIL, 11 of 13 (below) (13,625 s, one
                                                                  session at a time for most of the run)
``--only power,ir``                                               power PASS, 4 of 4, 185.0 mW; IR drop PASS, 2 of 2,
                                                                  VDD 1.88% (13.2 mV), VSS 1.56% (10.9 mV); both
                                                                  estimates. A first attempt was stopped by a kill
                                                                  meant for another compile
``--only gatesim -j 12``                                          not ended at this record: the synthesized netlist's 48
                                                                  runs and 44 of the final netlist's 48 had ended,
                                                                  each with BENCH PASS (read from their logs); the
                                                                  final netlist's four ``calendar`` runs,
                                                                  about 13 times slower than on the synthesized
                                                                  one, were still running. A first attempt at -j 2
                                                                  was stopped to restart at -j 12
``--only routing,rtl,antenna -j 2``                               antenna N/A (the kit has no antenna rules); the
                                                                  routing check grew to 22 GB and was killed by the
                                                                  kernel for memory beside the timing sessions, so
                                                                  routing and RTL match have no verdict; ``--only
                                                                  rtl`` alone was started twice and stopped to keep
                                                                  memory for the timing sessions
``--only clocks,sdc,constrained,exceptions -j 1``                 started twice and stopped to keep memory for the
                                                                  timing sessions; not run
================================================================= ====================================================

Timing sessions, read from their tables (``sta.tsv``, worst slack in ps):

============ ========== ======= ===================================================================================
session      setup      hold    worst hold end
============ ========== ======= ===================================================================================
func, SS     +22.3      +16.7   scan-in hop into bank 7's write queue entry 0 from ``word_bank[6]``
func, TT     +202.0     +10.7   scan-in hop in the fetch lanes (``at_or_below[4]`` from ``above[2]``)
func, FF     +239.1     +3.7    scan-in hop between store entries (``g_trib[6].g_entry[7].word[45]``)
shift, SS    +5,434.9   +10.1   ``ahb_haddr[7]`` into ``u_ahb_slave/address_phase_address[7]``
shift, TT    +5,838.2   +10.7   as func, TT
shift, FF    +6,071.9   +3.7    as func, FF
============ ========== ======= ===================================================================================

The electrical group fails on one pin in both modes::

  FAIL  electrical   11 of 13 items passed, 13565 s
          fail slew/func/SS: 1 pins over; worst u_clock_reset/u_scan_mode_sync/stage1$_DFF_P_/D 0.3321 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst u_clock_reset/u_scan_mode_sync/stage1$_DFF_P_/D 0.3321 ns (at most 0.32)

The pin reads 296.5 ps at the typical corner and 281.7 ps at the fast one. Its net runs from a slew repair buffer
(``load_slew324555``, BUFx3) to the synchronizer's first stage and to the select inverters of the queue and scheduler
bypass muxes. No ECO was run for it: resizing or splitting that driver on the routed database, and a timing run again,
would mend it.

Excerpt of the power and IR pieces::

  PASS  power        4 of 4 items passed, 4600 s
  PASS  ir           2 of 2 items passed, 6562 s
          note: static, with ideal supplies: VDD over its 75 pin shapes on M9; VSS over its 75 pin shapes on M9
  figures: power_mw=185.04

Excerpt of the LVS and DRC pieces::

  PASS  lvs          7 of 7 items passed, 821 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_32x46
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  drc          3 of 3 items passed, 4443 s
          note: the deck ran on 279 of the die's 1394 windows; --seed draws others
          note: 219700 markers lie in 16 rules that stock blocks break too, and are not judged

``make srs-views`` built every hand-off view from r60's final database and read each back::

  read back srs_slow: 390 signal pins linked, worst setup slack -223.1 ps, worst hold slack 65.9 ps
  read back srs_typical: 390 signal pins linked, worst setup slack -104.5 ps, worst hold slack 42.9 ps
  read back srs_fast: 390 signal pins linked, worst setup slack -37.4 ps, worst hold slack 32.1 ps
  read back srs.gds: top cell srs, box 0.000 0.000 810.702 162.810 um, die 810.702 x 162.810 um, core 809.622 x 161.730 um

The slacks of the read-back, with every port at zero outside delay, test that the views can be used, not the block's
timing.

The landing checks' own steps ran on this build: the equivalence proof of the placed netlist against the RTL
(EQUIVALENT), the floorplan check (pass), and ``make early`` on the placed DEF (lock, placement, exceptions,
constrained and sdc pass). The function step is the ``make function`` run above. ``.ci/run`` then ran on a clean clone
of commit 5afa29f and passed its five steps in 40.4 minutes (``ci: 5 passed, 0 failed``).
