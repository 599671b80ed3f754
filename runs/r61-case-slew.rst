r61: the nets behind scan_mode repaired for slew on r60's routed database
=========================================================================

r61 is the RTL of commit 71c4890 (r60's) with the flow of commit 210c7aa, built by ``make srs-final`` on 7 threads in
r60's build folder. Every stage up to ``eco`` is r60's own database, which make did not redo because none of its
inputs changed; the new stage ``case_slew`` and the final stage ran on top of it.

Slew behind scan_mode
---------------------

The sign-off of r60 failed the electrical group on one pin in both modes::

  fail slew/func/SS: 1 pins over; worst u_clock_reset/u_scan_mode_sync/stage1$_DFF_P_/D 0.3321 ns (at most 0.32)

Both constraint files hold ``scan_mode`` by case analysis (0 in the functional mode, 1 in shift), and the timer gives a
constant net no slew, so none of the flow's repair rounds saw the net. The flow's own extraction, with the case
analysis lifted, read the pin far over the flow's limit of 290 ps, not close to it as the r60 record supposed::

  u_clock_reset/u_scan_mode_sync/stage1$_DFF_P_/D         290.00  377.37  -87.37 (VIOLATED)
  u_clock_reset/u_sched_bypass_mux/u_select_inverter/A   290.00  342.41  -52.41 (VIOLATED)
  u_clock_reset/u_queue_bypass_mux/u_select_inverter/A   290.00  342.35  -52.35 (VIOLATED)

The stage ``case_slew`` (``flow/case_slew.tcl``, after the last timing round) extracts the routed wires, frees the ports
of ``CASE_SLEW_PORTS`` (``scan_mode``) of their case analysis, repairs slew and load, legalizes the changed cells with
every other cell held, routes their nets again and fails on a routing violation. On r60's database it resized one cell
and added one buffer, moved no other cell, and routed three nets again; the router's first pass left 57 markers and
its second none. The stage then read no slew, load or fanout violation with the port freed, and the final stage read
+1.54 ps of setup and +17.36 ps of hold (r60: +1.54 and +17.37 ps).

Sign-off on r61
---------------

Pieces of ``signoff run signoff/srs.toml``, each with its own ``--out``, on r61's final DEF and GDS. The configuration
now sets ``patience = 30``: on r60 the calendar run of the routed netlist, which takes about 1.5 hours (5,494 to 5,557 s
for the four starts here, against about 500 s on the synthesized netlist), was stopped at its time-out of 20 minutes.

================================================================= ====================================================
piece                                                             result
================================================================= ====================================================
``--only gatesim -j 10``                                          PASS, 24 of 24 items, every run of the synthesized
                                                                  and the final netlist from three random starts and
                                                                  all ones (10,421 s)
``--only lvs``                                                    PASS, 7 of 7 (1,520 s); a first attempt was killed by
                                                                  the kernel for memory beside the other pieces
``--only drc -j 4``                                               PASS, 3 of 3, the deck on 279 of the die's 1,394
                                                                  windows (5,700 s)
``--only rtl``                                                    PASS, 7 of 7 (4,758 s); 1,181 of 233,087 compare
                                                                  points rest on 20,000 random cycles
``--only goals,placement,size,macros,``                           structure 7 of 7, equiv 6 of 6, placement 4 of 4,
``grid,structure,crossings,equiv -j 2``                           crossings 7 of 7, grid 7 of 7, macros 11 of 11; size
                                                                  OPEN on its pending row; goals ERROR only on the
                                                                  bench figure, which this piece does not run
``--only routing,antenna``                                        routing PASS, 6 of 6 (4,685 s); antenna N/A, the kit
                                                                  has no antenna rules
``--only corners,parasitics,``                                    no verdict. The kernel killed the functional session
``slack,electrical -j 2``                                         at the slow corner for memory beside the other
                                                                  pieces, and the piece ended in ERROR on all four
                                                                  groups (``openroad exited with -9``) after 13,482 s;
                                                                  the other five sessions ended (below)
the same with ``-j 3``                                            ran its sessions one at a time, so it would have
                                                                  ended after this landing, and was stopped after
                                                                  20 minutes to leave the audits the time
``--only power,ir``                                               not run on r61; r60 read 185.0 mW and 1.88% on VDD
``--only clocks,sdc,constrained,exceptions -j 2``                 started, and not ended at this record (its sessions
                                                                  ran one at a time)
================================================================= ====================================================

The five sessions that ended in the first timing attempt, read from their tables (``sta.tsv``, worst slack in ps); the
functional ones equal r60's, and those of shift differ from r60's by 1.2 ps or less:

============ ========== =======
session      setup      hold
============ ========== =======
func, SS     killed     killed
func, TT     +202.0     +10.7
func, FF     +239.1     +3.7
shift, SS    +5,434.7   +9.9
shift, TT    +5,839.0   +10.7
shift, FF    +6,070.7   +3.7
============ ========== =======

The tables hold no slew, so the electrical miss of r60 has no sign-off verdict on r61; the flow's own extraction, with
the case analysis lifted, reads no pin over its limit of 290 ps after the stage.

Own checks (``make srs-own-checks`` on the ``case_slew`` database with the final SPEF and netlist) read r60's figures:
9 passed, 2 failed (insertion delay in both modes). Utilization 52.0%, SLVT share 9.4%, skew at the slow corner 69.3,
70.6, 31.5 and 1.2 ps, crossing pairs -53.9 to +42.9 ps, at the fast corner 54.6, 46.3, 18.7 and 1.0 ps. ``make
srs-views`` rebuilt every hand-off view from r61 and read each back::

  read back srs_slow: 390 signal pins linked, worst setup slack -223.1 ps, worst hold slack 65.9 ps
  read back srs.gds: top cell srs, box 0.000 0.000 810.702 162.810 um, die 810.702 x 162.810 um, core 809.622 x 161.730 um

Insertion delay
---------------

r61 keeps r60's trees, so its insertion delays are r60's: 584.3, 574.1 and 520.4 ps on the line, queue and scheduler
clocks and 588.3 ps on ``clk_scan``, over r58's 553.8, 528.9, 501.9 and 557.9 ps. The cause was traced on a copy of
r60's last timing round (private scripts, not in the tree; slow corner, functional mode, extracted wires, which gave
584.2, 574.1 and 520.3 ps, as the own check):

- The trunk from the root mux to the hub takes 167.1 ps for every register. Its middle net, 171 um on M6 and M7,
  carries 33.1 fF, of which 15.4 fF (47%) is coupling to 44 signal nets, and reads 39.3 ps of wire delay and 120.6 ps
  of slew, where the first trunk net of the same length carries 18.5 fF with 0.2 fF of coupling. Every segment of the
  trunk was routed at minimum width: the router drops the wide rule that the clock stage gives it, and says so in a
  warning (tools/README.rst). Taking the coupling of the trunk and hub nets out of the extraction alone makes every
  register 23 to 30 ps earlier, which would account for the whole tree being later than r58's, whose database no longer
  exists to compare.
- The latest registers hang behind clock gates that drive two buffer levels: 25,233 of clk_line's 52,959 registers
  arrive later than 553.8 ps, 99.4% of them in the encapsulator's store, behind 898 gates whose first nets (up to
  251 um, 48 to 62 fF, about half of it coupling) take 105 to 118 ps below the gate input. 20,766 of clk_queue's
  21,338 registers arrive later than 528.9 ps, over all nine upper branches, and the queue and scheduler trees start
  with BUFx8 drivers on 99 to 229 um.
- ``clock_balance`` added no buffer on r60, and the branch of clk_line's latest register read 89.5 ps of slew, under
  ``clock_eco``'s threshold of 100 ps.

Trials on copies of that database, each legalized with every other cell held and routed again with no violation:

============================================================ ============================================================
change                                                       result (line, queue, scheduler, ps)
============================================================ ============================================================
signal nets coupled to the middle trunk, hub and branch      580.5, 571.2, 500.5 after one pass, 577.9, 568.9, 497.9
nets routed again with the trunk under a spacing rule, and   after a second; skew 69.3, 70.9, 32.3 ps; setup +1.74 ps,
the three BUFx8 at the top of the queue and scheduler trees  hold at the slow corner +17.66 ps
raised to BUFx16f
trunk nets routed again, with or without a spacing rule      the middle net came back at 199 to 202 um, line and queue
                                                             5 to 7 ps later
keep-outs on the tracks beside the ten top clock nets        the hub net dropped to M2 to M4, line 644.5 ps
queue root driver resized alone                              its net rerouted from 5.7 to 17.6 um, queue 5.7 ps later
============================================================ ============================================================

No change on the routed database brought the line and queue clocks under r58's figures, so none was adopted; the best
one would also have needed the timing sign-off again. Even with no coupling at all on the trunk the queue clock would
read 550.7 ps (an extraction with that coupling removed, not a layout). Meeting r58's figures needs a tree whose trunk
and first five levels the router keeps clear of signal wires, and store entry and write queue gates that drive their
registers without two buffer levels behind them: a new clock tree and route, which this run did not make.

Refusals
--------

The RTL is r60's, so the refusals of r60 remain: room seeds 1295 and 1435 at 20 clients and backlog seed 310 at 32
clients (``make bench-misses`` and ``make bench-clients-misses``). Traces on private builds of the bench (not in the
tree) found one cause for all three. Each time a word of the second ingress word of a queue cycle met a bound of 7
against its limit of 6, and the queue would have held at most 7 of its 8 words with the word stored: the bound takes no
credit for the write that the take rules bring before the push (design review DR-52). Seed 310 refuses a new packet at
its length word (client 29, bank 4, about line cycle 9685), not an open one, and the bench notices the loss at egress
at line cycle 10414. No read of a write's own place held up a write in any of the three.

A candidate on a private build credits that write: a write queue of three words or more at the next edge is written in
the next queue cycle or, through the take, in the cycle of the push, so the limits rise by one; space is given back as
reads start rather than as fetches are accepted; and a bank that no word of the first ingress word takes needs room for
one word of the second only. It adds no flip-flop (77,057 registers at synthesis, 269,502 cells against 271,096).

========================================================== ==================================================
runs on the candidate                                      result
========================================================== ==================================================
``room`` seeds 1 to 1,600, 20 clients                      all pass (1295 and 1435 included)
``switch_short`` seeds 1 to 400, 20 clients                no underrun
the twelve runs of the bench group                         12 of 12 pass
``backlog``, ``backlog_fixed``, ``backlog_turn`` seeds 1   all 1,200 pass (310 included)
to 400, 32 clients
========================================================== ==================================================

It was not adopted. The credit fails where the head write of a queue of three words or more waits for a read of its
own place behind another such read of the channel's other bank (the double case of DR-51), and then the write queue
overflows by a word, which corrupts data where a refusal only loses a packet; no trial reached that case, and it was
not proved impossible. Closing it needs an in-order release for each client or a flag for each bank, which cost
flip-flops, and any RTL change needs a new layout and its sign-off, which this session could not finish. Lined-up
traffic still refuses under the candidate, as the specification says.

The landing checks (``.ci/run``) ran on a clean clone of commit 911e3a8 and passed their five steps in 33.0 minutes
(``ci: 5 passed, 0 failed``), the function step reading OPEN on the mutants' pending row.
