# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r61, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs and over the stretch west of the bank row, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**, and release 1.0 has not been made.
The current RTL (commit 71c4890) lets a bank write queue that holds three words after a queue cycle without a write take its bank from the reads of requested tributaries in the next queue cycle. That removes most refusals of packets that fit their queues in ordinary traffic at the line rate, and some remain (below; `runs/r60-write-queue-takes.rst`).
Its layout is run r61: r60's routed database (`make srs-final` on 7 threads from an empty build folder, flow of commit fc51a58, which widens the core to the die goal) taken on by the flow of commit 210c7aa, whose new stage `case_slew` repairs the slew of the nets behind `scan_mode` after the last timing round (`runs/r61-case-slew.rst`). It changed one cell and added one buffer, so r61's trees, skew and die are r60's.
The README's figures come from runs on commits 71c4890 (RTL and bench) and 210c7aa (flow) and on the sign-off configuration of 733aa12, which raises the sign-off's patience; the landing's later commits change only documents, run records, the pending list and the database that the Makefile's `signoff` target hands to the own checks.

- r61 routes with no violation; its final stage reads +1.54 ps of setup and +17.36 ps of hold on the flow's extraction; the die is 810.70 x 162.81 um, 131,990 um2 (goal 132,000), and utilization 52.0% (51.97% in the sign-off's placement group).
- Own checks on r61 (9 passed, 2 failed): skew at the slow corner 69.3, 70.6, 31.5 and 1.2 ps within the line, queue, scheduler and fabric domains, 54.6, 46.3, 18.7 and 1.0 ps at the fast corner, crossing pairs within -53.9 to +42.9 ps, all against 80 ps; SLVT share (9.4%), scan shift, four-state reset and divider phase pass; insertion delay fails (below).
- Sign-off pieces on r61: gate-level simulation (24 of 24 items, every run of both netlists with this bench), LVS (7 of 7), DRC (3 of 3, the deck on a draw of 279 of the die's 1,394 windows), RTL match (7 of 7), structure (7 of 7), equivalence (6 of 6), placement (4 of 4), crossings (7 of 7), grid (7 of 7), macros (11 of 11), goals (die 131,990 um2; the bench figure comes from the function run), size open on its pending row (270,204 cells), routing rules (6 of 6), and the hand-off views built by `make srs-views` from r61 and read back. The timing groups have no verdict on r61 (below). Power (185.0 mW) and IR drop (1.88% on VDD) were read on r60 and not run again on r61.
- The bench (commit 71c4890) repeats the write room case of the `drops` run at seeds 391, 1035 and 1061, which refuse a packet that fits its queue on the RTL of a8bcfde (r58's logic) and pass on 71c4890, and runs a backlogged case at 32 clients in the `alone` run, which passes on a private build of the 32-client bench with the flags of `make bench-clients`. `make function` on 71c4890: bench 17 of 17 items, coverage 99.54% of the lines and 98.99% of the branches, mutants 25 of 30 (83.3%, open on its pending row, the same five survivors as on cd5ad1a) and 19 of 20 in control.

Open, each a listed miss:

- Refusals remain: at seeds 1295 and 1435 of the write room case (`+test=room`, 20 clients) a packet that fits its queue is still refused at a word, and at 32 clients seed 310 of the backlogged case (`+test=backlog`) refuses client 29's 66-byte packet at its length word (1 of 1,200 backlogged runs, against 2 on r58's logic). `make bench-misses` and `make bench-clients-misses` run these seeds and fail while any refuses. In all three the second ingress word of a queue cycle met a bound of 7 against its limit of 6 where the write queue would have held at most 7 of its 8 words, since the bound takes no credit for the write that the take brings before the push. A candidate that credits that write stored every packet in the trials that the r61 record lists, but it was not adopted: where a read of the head write's own place waits behind another such read, the credit would let a write queue overflow, which corrupts data, and that case was not proved impossible.
- Insertion delay on r61 (r60's trees) is 584.3, 574.1 and 520.4 ps on the line, queue and scheduler clocks and 588.3 ps on `clk_scan`, over the 420 ps target and over r58's 553.8, 528.9, 501.9 and 557.9 ps by 30.5, 45.2, 18.5 and 30.4 ps, the figures that this layout was to keep. The trunk's middle net lies at minimum width, since the router keeps no wide rule, with 47% of its capacitance coupled to signal nets, and the latest registers hang behind clock gates with two buffer levels on long, coupled nets. Edits of the routed database reached 577.9, 568.9 and 497.9 ps at best and were not adopted; meeting r58's figures needs a new clock tree and route.
- Design review DR-50 and DR-51: with a take, a refill of a ring that holds exactly 8 words when its requests begin can come one line cycle late, and reads that hold up a write of their own place can keep a write queue unwritten for two queue cycles. No seed showed an underrun (`switch_short` seeds 1 to 400 at 20 and at 32 clients), and no bench case reaches them.
- A tributary with a frame in progress whose requests pause leaves the urgent set, and a word fetched for it then has no bound of its own on its return (specification, Encapsulator; design review DR-48); no bench case covers it.
- Timing on r61 has no sign-off verdict. In the first attempt the kernel killed the functional session at the slow corner for memory, beside the other pieces, and the corners, parasitics, slack and electrical groups ended in ERROR; the five other sessions ended, with worst setup and hold of +202.0 and +10.7 ps (functional, typical), +239.1 and +3.7 ps (functional, fast), and +5,434.7 and +9.9, +5,839.0 and +10.7, +6,070.7 and +3.7 ps in shift at the slow, typical and fast corners, read from their tables. The second attempt ran its sessions one at a time, so it would have ended after this landing, and it was stopped to leave time for the audits. So the electrical miss of r60 (332.1 ps of slew against 320 ps on the D pin of the `scan_mode` synchronizer's first stage) is mended only by the flow's reading: the new stage found 377.4 ps there on its own extraction, repaired it, and then read no pin over its limit of 290 ps.
- Not run or not ended on r61: power and IR drop (r60, one buffer and one resize away: 185.0 mW, 1.88% on VDD), and the four timing audits on the routed layout (clocks, sdc, constrained, exceptions), which were started on r61 and had not ended at this landing; the landing checks' early run passes sdc, constrained and exceptions on the placed layout.
- Mutants (pending row), size (270,204 cells against a bar of 75,000), review findings DR-31 and DR-43, release 1.0.

Every check that misses its target and has a pending row stands in `signoff/pending` with its figure and the run behind it.

## Targets

"r61 sign-off" marks the sign-off groups run on r61, "r61 sessions" the five timing sessions that ended in r61's first timing attempt, read from their tables while the groups had no verdict, "r60 sign-off" the groups run on r60 and not again on r61 (one buffer and one resize apart), and "r61 own check" the own checks on r61's `case_slew` database with its final SPEF and netlist.

| target | limit | measured | run |
|---|---|---|---|
| setup, all clocks, every corner | 0 ps | functional +202.0 and +239.1 ps at the typical and fast corners, shift +5,434.7, +5,839.0 and +6,070.7 ps at the slow, typical and fast corners; functional slow corner killed, no figure (r60: +22.3 ps); no verdict of the slack group | r61 sessions |
| hold, both modes, every corner | 0 ps | functional +10.7 and +3.7 ps at the typical and fast corners, shift +9.9, +10.7 and +3.7 ps; functional slow corner killed, no figure (r60: +16.7 ps) | r61 sessions |
| skew within each domain | 80 ps | slow corner: line 69.3, queue 70.6, scheduler 31.5, fabric 1.2 ps; fast corner: 54.6, 46.3, 18.7, 1.0 ps | r61 own check |
| skew across crossing pairs, both modes | 80 ps | slow corner -53.9 to +42.9 ps; fast corner -43.6 to +35.9 ps | r61 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric`; not over r58's 553.8, 528.9, 501.9 and 557.9 ps | line 584.3, queue 574.1, scheduler 520.4, fabric 125.7 ps; `clk_scan` 588.3 ps (**miss**, over the target and over r58's figures) | r61 own check |
| divider phase after reset and after shift | no mismatch | 142 edges, none | r61 own check |
| SLVT share | 35% | 9.4% | r61 own check |
| utilization on a 5:1 strip | 52% | 52.0% (51.97%), core 809.62 x 161.73 um | r61 own check, r61 sign-off (placement) |
| die area | at most 132,000 um2 | 131,990 um2, die 810.70 x 162.81 um | r61 sign-off (goals) |
| static IR drop per rail | 3% | VDD 1.88% (13.2 mV), VSS 1.56% (10.9 mV), an estimate | r60 sign-off (ir) |
| power, workload activity | none | 185.0 mW, an estimate (the SRAMs' power is their stated figures) | r60 sign-off (power) |
| DRC, routing rules, LVS | no violation | DRC 3 of 3 (the deck on a draw of 279 of the die's 1,394 windows); routing rules 6 of 6; LVS 7 of 7; router violations 0 | r61 sign-off (drc, routing, lvs) |
| scan shift through every chain | no mismatch | 8 chains, no mismatch | r61 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r61 own check |
| equivalence and RTL match of the final netlist | proved | equiv 6 of 6; RTL match 7 of 7 (1,181 of 233,087 compare points on 20,000 random cycles) | r61 sign-off |
| structure, crossings, placement, grid, macros, electrical, corners, parasitics | pass | 7 of 7, 7 of 7, 4 of 4, 7 of 7, 11 of 11; electrical, corners and parasitics no verdict on r61 (the slow functional session was killed for memory); r60's electrical miss of 332.1 ps against 320 ps is repaired in the flow, whose extraction then reads no pin over 290 ps, with no sign-off reading yet | r61 sign-off |
| gate-level simulation | every bench run, both netlists | 24 of 24 items: every run of the synthesized and the final netlist, three random starts and all ones each | r61 sign-off (gatesim) |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | bench group, 71c4890 |
| bench runs on the RTL | all twelve | 12 of 12 pass (17 of 17 items) | bench group, 71c4890 |
| line and branch coverage | 90% | 99.54% of the lines (3,252 of 3,267), 98.99% of the branches (785 of 793) | coverage group, 71c4890 |
| mutants caught | 85% of 30, 70% of 20 in control | **83.3%** (25 of 30, open) and 95% (19 of 20) | mutants group, 71c4890 |
| planned size | about 50,000 instances (the requirements' estimate), bar 75,000 cells | **270,204 cells** (miss), buffers and ties aside, at `CLIENTS` = 20 | r61 sign-off (size) |
| packets that fit their queues, ordinary traffic at the line rate | none refused | refused at seeds 1295 and 1435 of the write room case at 20 clients, and at seed 310 of the backlogged case at 32 clients (**miss**) | `make bench-misses` and `make bench-clients-misses`, 71c4890 |

The own checks (`checks/`) ran on r61's `case_slew` database with the final SPEF and netlist, and wrote the crossing skew of every register pair to `build/srs/checks/crossing_skew.rpt`.
SRAM paths and the SRAMs' power rest on typical-only views, so those figures are estimates.
Short excerpts of r61's sign-off reports stand in its run record (`runs/r61-case-slew.rst`), and those of r60 in `runs/r60-write-queue-takes.rst`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function of every unit, clocks, resets, floorplan, budgets, scan |
| `doc/interface.rst` | ports, register map, interface timing and collision rules |
| `doc/design_review.rst` | the failing cases found in the plan and their fixes |
| `doc/integration.rst` | outline, pins, clocks, budgets, scan, supply, estimates and hand-off views for chip integration |
| `doc/eco.rst` | the repair rounds on the routed database, and how a change after the freeze enters as an ECO |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote on the last whole run |
| `tools/README.rst` | the tools, their versions and the step each one runs; everything that names a tool stands in `tools/` |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the sign-off command `signoff`, which the project needs and does not contain.
`build/` holds every result and can be a link to a larger disk.

| command | result |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the twelve testbench runs on the RTL, through `signoff run signoff/srs.toml --only lock,design,bench` |
| `make function` | the bench with its coverage and mutants (`--only lock,design,bench,coverage,mutants`) |
| `make bench-misses` | the listed misses: seeds 1295 and 1435 of the write room case on the bench of `make bench`; it fails while either refuses a packet |
| `make bench-clients-misses` | the listed miss at 32 clients: seed 310 of the backlogged case on the bench of `make bench-clients`; it fails while it refuses a packet |
| `make bench-clients` | the cases of one client alone at the line rate of its tributary on the bench built with `CLIENTS_TRIAL` clients (32 unless given), in `build/clients-N/` |
| `make srs-synth` | the synthesized netlist in `build/srs/synth/` |
| `make srs-place` | the placed database with stitched scan chains in `build/srs/detail_place/` |
| `make srs-final` | the routed, filled layout, its DEF, netlist, SPEF and GDS in `build/srs/final/` |
| `make srs-views` | the hand-off views in `build/srs/views/`: abstract LEF, timing models at the slow, typical and fast corners, netlist, SPEF, GDS and both SDC files, each read back |
| `make srs-own-checks CHECK_DB=...` | utilization, SLVT share, clock skew at the slow and fast corners, insertion delay, scan shift, four-state reset and divider phase |
| `make ci` | the landing checks (below) |
| `make signoff` | the level rebuilt to GDS, the whole sign-off run, then the own checks |

`make srs-views` writes each timing model in a session of its own, from the functional constraints without the input driver, and ends by reading the abstract with each model in OpenROAD under a one-instance wrapper and the GDS in KLayout, so that a view that cannot be read fails the target.
The integration notes describe what each view holds, in their section Hand-off views.
The own checks write the crossing skew of every register pair between `clk_line`, `clk_queue` and `clk_sched`, for each mode and corner, to `build/srs/checks/crossing_skew.rpt`.

The test command is `make ci`.
It runs `signoff run signoff/srs.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check.
Its last line counts the steps that passed and failed.
The function checks run beside the flow, and the equivalence proof, the early run and the floorplan check beside one another after it.
`.ci/run` ran on a clean clone of commit 911e3a8, which has this landing's RTL, bench, flow, Makefile and sign-off configuration (the later commits change only documents and run records): all five steps passed in 33.0 minutes, the function step reading OPEN on the mutants' pending row.
The early run's audits, which time every endpoint of the placed design in each mode and corner, set that time, and no setting of the early run shortens them without leaving a check out.
