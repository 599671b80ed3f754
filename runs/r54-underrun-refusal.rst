r54: underruns mended at their causes, and bank write queues of six words with a refusal at a full queue
=========================================================================================================

r54 is the RTL of commit 6e1fa5d laid out by ``make srs-final`` from an empty build folder on 7 threads (17.3 minutes to GDS).

Underruns inside a frame (DR-47)
--------------------------------

Each cause below was read off a trace of the encapsulator's fetch choices and the read channels' starts, built privately
with a display of one tributary's ring (kept words, deadline, held places) and of every read start; the display is not in
the tree.

=========================================== ================================================= =====================================================
case                                        cause                                             mend
=========================================== ================================================= =====================================================
a read of a requested ring waits a queue    a write queue of three or more words took its     reads of tributaries in the urgent set take the bank
cycle for a write turn, with a frame start  bank every other queue cycle from any read        ahead of the write queue; a write queue of one word
in between (filed case, tributary 7 at 32                                                     or more takes it from the other reads
clients)
after a change of calendar, the ring whose  the recent count kept the short deadline of a     the recent count is gone; only a request in stages 1
requests ended takes every fetch lane       requested ring for seven line cycles after the    to 3 gives the short deadline
(filed case, tributaries 3 and 4)           last request
a frame starts on a ring that holds four    the start rule looked only at the first two      a frame starts only once the ring's allocation has
words of a packet granted a few cycles      words; the others were picked as the frame began  held 8 words, or every word granted to it, for 6
before (``switch`` seed 5, tributary 13)    and came back after their reads                   line cycles
a ring with a frame in progress is left     idle rings fetch only while fewer than 9 fetches  a ring with a frame in progress fetches beyond that
with one word between its requests          wait, and it waited behind fuller rings for 30    limit
(``calendar`` seed 314, tributary 12)       line cycles
=========================================== ================================================= =====================================================

A first try gave a ring with a frame in progress, and a ring whose requests had just ended, a deadline of its kept words
plus 3; it took the lanes from the ring requested in every cycle and underran ``switch`` seed 7 at tributary 17, so both now
count the idle lead of 7.

New bench cases, and what the RTL of 299082a gives on them (bench built privately with the new cases):

- ``switch_calendar``: one tributary alone in the calendar at a time, moving on after 1 to 60 line cycles, then tributary 7
  alone, with every queue kept at up to 8 packets of 64 to 600 bytes by ingress of up to one word a line cycle on random
  tributaries. ``calendar`` runs it at seed 5 (old RTL: underrun on tributary 13 at 2,942 ns) and the 32-client
  ``alone`` at seed 31 (old RTL: underrun at 1,798 ns).
- ``calendar`` seeds 314 and 376 (old RTL: underrun on tributaries 12 and 5).

On the new RTL, seeds 5 to 14 and 1008 of ``switch`` at 20 clients, seeds 7, 13 and 21 to 31 at 32 clients, calendar seeds
314 and 376 and the twelve bench runs pass (private builds).

Write queues of six words
-------------------------

Each bank write queue holds 6 words again (20 at r53). A trial that measured the queues' counts without any refusal, at
20 words and with writes taking the bank at three words, found up to 6 words in ``calendar``, 5 in ``phase``, 4 in
``resets`` and ``wfq``, 3 in ``workload``, and more than 9 in the review case that lines the queues up on one bank.

The admission checks every word's bank against a bound of its queue at its push, two queue cycles on. Three bounds were
tried, each with the whole bench and the switch cases:

==================================================== ===========================================================
bound                                                result
==================================================== ===========================================================
count now, words pushed now and addressed now, room  packets refused in ``calendar``, ``phase`` and ``resets``
for two words, writes taking the bank at three words
the same, with writes taking the bank from other     refusals in ``calendar`` and ``resets``, and in ``switch``
reads at one word                                    seed 12
count at the next edge (this cycle's write           no refusal outside review case 3 (7 of its 40 aligned long
included) and words addressed now, room for one      packets are refused and counted)
word for the first ingress word and two for both
==================================================== ===========================================================

The third is the design. Its bound reads the write of this queue cycle, so the path from the read channels' pick through
the write enable to the admission is long: synthesis estimated it 360 ps short before the given-back space was moved to
the next edge, and the final stage of r54 meets timing.

Layout
------

================================== =================================================================
figure                             r54
================================== =================================================================
synthesis                          267,485 cells (74,729 registers), 43,617 um2 of cells
floorplan                          core 806.00 x 161.19 um, die 807.08 x 162.27 um, 130,964 um2
global route                       no overflow; -93.9 ps setup at 11 delineator captures, repaired
detail route                       0 violations
final stage (flow)                 +1.30 ps setup, +16.87 ps hold, utilization 51.8%
================================== =================================================================

The core is sized for 15% growth (16.5% before): r52 grew 13.1% and r53 reached 51.2% on the old sizing.

Own checks (``make srs-own-checks`` on the repaired database, final SPEF and netlist): utilization 51.8%, SLVT 9.5%, scan
shift, four-state reset and divider phase pass. Skew within each domain passes at both corners (slow: line 63.9, queue
69.3, scheduler 26.3, fabric 10.4 ps; fast: 49.0, 45.0, 16.2, 8.2 ps); the check also holds the crossing register pairs to
80 ps and fails at the fast corner on the line-to-scheduler pairs, -83.6 ps in the functional mode, with the scheduler
tree about 40 ps ahead of the line tree there (slow corner: -70.9 ps). Insertion delay fails: 582.2, 577.2 and 526.3 ps on
the line, queue and scheduler clocks and 591.0 ps on ``clk_scan``, the queue's latest pin again a bank write queue entry
behind its clock gate; against r51's listed 590.0, 569.9, 542.6 and 594.8 ps, the queue clock is 7.3 ps later.

Function (``make function`` on 6e1fa5d): bench 17 of 17 items, coverage 99.54% of the lines and 98.98% of the branches,
mutants 25 of 30 (83.3%, below 85%) and 18 of 20 in control. The survivors: 0 (an inverted bit of the scheduler's
tributary arbiter), 3 (the second admission's accept stuck at 0 in a client's idle test), 5 (a bit of a read channel's
row), 21 (the fabric root mux select), 28 (a clock delay cell inverted), 108 and 109 (control). None has a catching test
yet.
