r31 to r33: hold buffers from scan hops, the tree's skew limit, and chains stitched leaf by leaf
==============================================================================================

r27 and r30 carried about 24,000 hold buffers (1,502 um2 of cell area, 1.2 points of utilization), and their utilization of 52.2% missed the 52% limit.
This record finds where those buffers went, and takes them out at the cause.

Where the hold buffers went
---------------------------

A probe timed r30's database after the tree's repair (``cts_repair``) at the fast corner, before the fast corner's hold round, and grouped the 7,020 endpoints under 2 ps of hold slack by launch and capture register.
The scan inputs of the encapsulator's store were 5,097 of them, and other scan hops (store to ring copy, the write buffers of the queue manager) most of the rest; the functional paths were a few hundred::

  kind  5097  data 0.2  slack -2.5  u_store/g_trib[].g_entry[].word[] QN -> u_store/g_trib[].g_entry[].word[] SI
  kind   281  data 0.1  slack -2.1  u_store/g_trib[].g_entry[].word[] QN -> u_store/ring_copy[] SI
  kind   275  data 0.1  slack -2.8  u_write/g_bank[].u_fifo/g_entry[].data_inverted[] QN -> ... data_inverted[] SI
  kind   151  data 19.8 slack -9.9  u_queue_manager/return_data[] QN -> u_queue_manager/word_data[] D

A scan hop has no logic (0.1 ps of wire), so its hold slack is the launch flop's clock-to-output less the capture flop's hold time, the hold uncertainty of 10 ps and the clock skew.
The chains were stitched by location before the tree was built, so neighbouring flops of a chain often hang on different clock gates and leaves.
The timer applies the early derate to the launch clock path and the late one to the capture path, and takes back only the common part of the two paths (reconvergence pessimism).
On a hop between two leaves that part ends at their branch point, often 150 to 250 ps up the tree, so the derates cost 15 to 25 ps there that a hop within one leaf never pays.
In the worst store hop the two branches parted 165 ps from the root, the launch clock reached its flop at 311.4 ps and the capture clock at 376.9 ps, and the hop missed hold by 22.3 ps.
The probe also counted the hops whose hold skew (capture late arrival less launch early arrival less the common credit) exceeded 20 ps: 9,889 of 72,776 as stitched, and 3,890 with each chain reordered by clock leaf.

Fixes
-----

Two changes, each judged by the hold rounds before routing and at global route, from r30's placed database:

* The tree builder's skew limit went from 30 to 63 ps.
  Its log on r30 reads "54 ps are kept back for what cells, legalizing and routing may add ..., which takes up the limit of 30 ps. A limit of about 63 ps leaves room."
  With 63 ps (r31) the latest register came 10 ps earlier and the fast corner's hold round took 13,395 buffers in place of 16,799.
  The tree builder's ``-useful_skew 0 -may_skew 0`` built the same tree as r30 to the picosecond and was dropped.
* A new stage, ``scan_order``, runs after the tree and before its repair (r32).
  Each chain keeps its flip-flops and its scan ports, follows the tree's leaves in the order of their centres up and down 10 um columns from west to east, and within a leaf goes each time to the nearest flip-flop left.
  The rule that no chain ends on the first stage of a synchronizer still holds, buffers that carried only scan hops are removed, and the chains keep their lengths and so their inversion.
  The hops grew from 233,509 to 404,524 um of Manhattan length.
  A variant that grouped leaves within each 10 um column only (r34, 306,626 um of hops) took 4,539 buffers at the fast corner, 66,413 um2 at global route, and was not kept.

================================= ============== ============== ==============
figure                            r30            r31 (skew 63)  r32 (and order)
================================= ============== ============== ==============
hold buffers, tree repair         259            375            232
hold buffers, fast corner round   16,799         13,395         1,873
hold buffers, shift round         4,901          4,554          753
hold buffers, global route        1,219          1,240          124
setup at global route, repaired   +17.50 ps      +11.03 ps      +30.23 ps
hold at global route, repaired    +13.63 ps      +16.43 ps      +16.01 ps
design area at global route       67,486 um2     67,104 um2     65,851 um2
================================= ============== ============== ==============

r31 and r32 ran on 4 threads to global route; r32's stages equal r33's to the picosecond.

r33
---

r33 is the layout of commit cb7d90f, built with ``make srs-final`` on 8 threads into an empty build folder beside a whole sign-off run and other jobs.
It took 94 minutes, 65 of them in detailed routing, against 38 for r27 on a quieter machine: the longer hops raised the routing demand by 4% (6.83 against 6.55 million, 13.3% of the die above what detailed routing can fill against 10.4%), and the router needed 24 iterations in place of about 20, with its last violations at the encapsulator's east end.
It ended with no violation, and the repair rounds on the routed wires added 170 hold buffers in shift at the fast corner and 20 at the slow corner.

=============================== ==================== ====================
figure                          r30                  r33
=============================== ==================== ====================
final, flow's own timing        +2.58 ps setup,      +18.73 ps setup,
                                +16.55 ps hold       +18.31 ps hold, TNS 0
router violations               0                    0
design area (flow)              67,564 um2           65,865 um2
standard cells (own check)      333,648, 55,715 um2  318,695, 54,017 um2
utilization (own check)         52.2% (fail)         50.9% (pass)
=============================== ==================== ====================

r33 has no sign-off run: the machine held r30's whole run at the time.
Its hold at the fast corner was probed the way the sign-off times a layout: OpenROAD on the final DEF, its own extraction with the sign-off's via resistances, the sign-off's copies of the fast libraries, and the SPEF read before the constraints.
The same probe read +1.69 ps in shift on r30, where the sign-off's session later read +1.7 ps.

============================ ============== ==============
fast corner, probe           r30            r33
============================ ============== ==============
hold, shift                  +1.69 ps       +1.81 ps (729 endpoints under 10 ps)
hold, functional             not probed     +4.41 ps (703 endpoints under 10 ps)
============================ ============== ==============

Own checks on r33
-----------------

``make srs-own-checks`` on the repaired database with the final SPEF and netlist (8 passed, 2 failed)::

  utilization 50.9%, limit 52%                                    UTILIZATION PASS
  SLVT cells 20594 of 306113, share 6.7%, limit 35%               SLVT SHARE PASS
  clock skew (func, slow corner): worst 77.7 ps, limit 80 ps      CLOCK SKEW PASS
  clock skew (shift, fast corner): worst 55.0 ps, limit 80 ps     CLOCK SKEW PASS
  clk_line: insertion 602.0 ps, limit 420 ps                      INSERTION DELAY FAIL (func and shift)
  chain 0 to 7: 90 to 13048 flops, no mismatch                    SCAN SHIFT PASS
                                                                  RESET X PASS

The crossing register pairs between the three synchronous clocks stayed within -38.1 to 41.8 ps in both modes and corners, and ``make srs-views`` built and read back every view (390 pins linked in each model, the GDS box equal to the die).
