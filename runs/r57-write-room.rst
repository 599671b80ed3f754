r57: bank write queues of eight words, so that ordinary traffic is not refused at a word
========================================================================================

r57 is the RTL of commit 8d036f3 laid out by ``make srs-final`` from an empty build folder on 7 threads, with the flow
of the same commit (53.7 minutes to GDS, beside the bench builds of the trials below).

Refusals in ordinary traffic
----------------------------

On the RTL of b1fd16b (r56), packets that fit their queues were refused at a word in traffic whose lengths and
tributaries are random. A private monitor of the bench (not in the tree) printed each bank write queue's count, pushes,
write and reads in every queue cycle before a refusal; it ran on the trial with six words that take the bank at two words
every other queue cycle (below), where seed 3 refuses the same packet as on r56. With the tributaries in turn, bank 7 took
two words in each of two queue cycles in a row, reads of requested tributaries took the bank in the queue cycles before
and after them, and with the two words addressed in the next queue cycle the bound of its write queue reached five, over the
four that a word of a second ingress word may find with six words, so that word found no room.

The cause is the turn itself. With the tributaries taken in turn, clients c and c + 1 bring the same bank a word in one
queue cycle whenever their queue tails stand one word apart (bank (a + c) mod 8), and since every tail advances by about
one word a round, such a run of neighbours keeps meeting in one bank for several rounds. A bank writes at most one word a
queue cycle, so a run of n such clients grows its write queue by about n / 2 words, more when reads of requested
tributaries take the bank; random lengths make runs of four to six clients common.

Trials
------

Each trial ran on a private probe (random ingress in half the line cycles for 12,000 line cycles, then the tributaries in
turn for 6,000, paced streams of 64 to 200 bytes with about a third of the frames idle, a calendar that requests a random
tributary in every line cycle; 24 seeds, and 8 more with 64 to 300 bytes), the ``switch`` calendar at seeds 5 to 20 and
the twelve bench runs, at 20 clients; the private builds are not in the tree.

=================================================================== ==================================================
write queues                                                        result
=================================================================== ==================================================
six words, reads of requested tributaries ahead of the writes (r56) refusals in 3 of 24 probe seeds; at 32 clients in 4
                                                                    of 12
six words, a queue of two words or more takes its bank from every   underruns in 8 of 16 ``switch`` seeds, and still a
read in every queue cycle                                           refusal
six words, the same at three words                                  no underrun; refusals in 3 of 24 probe seeds
six words, at two words in every other queue cycle                  no underrun; refusals in 2 of 24
six words, at three words, or at two every other queue cycle        no underrun; refusals in 2 of 24
eight words, at two words every other queue cycle                   no refusal, no underrun
eight words, reads of requested tributaries ahead of the writes     no refusal, no underrun; at 32 clients none in 12
                                                                    probe seeds, 12 more of 64 to 300 bytes, ``switch``
                                                                    seeds 5 to 16 and the ``alone`` run
=================================================================== ==================================================

A write queue that takes its bank from the reads of requested tributaries cannot remove the refusals: the runs above bring
a bank two words a queue cycle, and the bank writes one. Depth can, and eight words without such takes keeps the
encapsulator's refill budget as it stands, in which a read of a requested tributary never waits for a write
(specification, Encapsulator). That is the design.

The bench case ``drops_write_room`` (in the ``drops`` run at seed 3, and in the ``alone`` run of ``make bench-clients`` at
32 clients at seed 4) fails on the RTL of b1fd16b: at 20 clients client 19's packet of 187 bytes is lost, and at 32 clients
client 5's packet of 167 bytes (bench built privately on that RTL with this commit's bench). It passes on 8d036f3.

Area
----

Synthesis gives 270,749 cells (77,049 registers) against r56's 267,485 (74,729), and 44,429 um2 of cells against 43,617.
On the core sized for 15% growth the die would be 813.83 x 163.62 um, 133,159 um2, over its goal of 132,000 um2, so the
core is sized for 13% (``CELL_GROWTH``), which gives a die of 808.43 x 162.54 um, 131,402 um2.

Layout
------

================================== =================================================================
figure                             r57
================================== =================================================================
synthesis                          270,749 cells (77,049 registers), 44,429 um2 of cells
floorplan                          core 807.35 x 161.46 um, die 808.43 x 162.54 um, 131,402 um2
global route                       no overflow; -192.4 ps setup before repair, +14.4 ps after
detail route                       0 violations
clock stage                        169 clock nets over 100 ps of slew (r56: 57); many still over after it
final stage (flow)                 +9.36 ps setup, +15.55 ps hold, utilization 53% (flow's report)
================================== =================================================================

Own checks (``make srs-own-checks`` on the database of the last timing round, the final SPEF and netlist): 6 passed,
5 failed.

- Utilization 52.6% against 52%: fails, since the core is sized for 13% growth and the layout grew as r54's did.
- Skew at the slow corner: clk_line 95.7 ps and clk_queue 86.4 ps fail the 80 ps limit (r56: 71.6 and 58.5 ps); clk_sched
  44.3 and clk_fabric 2.1 ps pass. The latest clk_line register is a prefetched word of the encapsulator's store behind
  its entry's clock gate, ``u_encapsulator/u_store/g_trib[2].g_entry[1].word[7]``, and the latest clk_queue register an
  entry of the new write queue depth, ``u_queue_manager/u_write/g_bank[7].u_fifo/g_entry[0].data_inverted[109]``, both
  at the end of gated branches whose nets the clock stage left over 100 ps of slew on the denser core. The crossing
  pairs pass (slow corner -42.3 to +45.8 ps). At the fast corner every domain passes (worst 65.2 ps).
- Insertion delay: 600.4, 585.4 and 540.6 ps on the line, queue and scheduler clocks and 604.3 ps on ``clk_scan``, each
  later than r56's 588.8, 566.9, 523.8 and 593.0 ps.
- SLVT share, scan shift, four-state reset and divider phase pass.

So r57 mends the refusals but misses three layout figures that r56 met: skew within clk_line and clk_queue, the
utilization, and insertion delays no worse than r56's. The die goal and the utilization pull against each other here:
at 52% the die's 132,000 um2 leaves about 470 um2 of cells over r56, and the sixteen added write queue entries take
812 um2, so keeping both needs cells taken out elsewhere, besides work on the gated clock branches.
