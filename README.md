# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r54, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs and over the stretch west of the bank row, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**, and release 1.0 has not been made.
The figures below come from run r54, the RTL of commit 6e1fa5d laid out by this commit's flow from an empty build folder on 7 threads, with its own checks and the sign-off pieces that ended before this landing (`runs/r54-underrun-refusal.rst`).
The bench, coverage and mutant figures are from `make function` on commit 6e1fa5d; this commit's bench differs from it in the seeds of the new switch case (5 at 20 clients, 31 at 32).

- r54 routes with no violation, and its final stage reads +1.30 ps of setup and +16.87 ps of hold in the functional mode at the slow corner on the flow's extraction; the die is 807.08 x 162.27 um, 130,964 um2.
- Its sign-off pieces: LVS (7 of 7), structure (7 of 7), equivalence (6 of 6), crossings (7 of 7), placement (4 of 4), grid (7 of 7), macros (11 of 11) and the bench (17 of 17) pass; goals measure the die at 130,970 um2 and the egress rate at 136 Gb/s; size is open on its pending row. The timing piece (corners, parasitics, slack, electrical, clocks, sdc, constrained, exceptions) passes corners (11 of 11), parasitics (3 of 3) and electrical (13 of 13) and fails slack (46 of 48): setup is met in both modes at every corner (functional +8.3, +180.4 and +242.2 ps at the slow, typical and fast corners; shift +5,459.4, +5,824.4 and +6,042.7 ps), hold is met at the slow and typical corners (+17.1 and +10.4 ps) and misses at the fast corner by 2.8 ps in the functional mode and 3.1 ps in shift, on the new crossing from the admission's drop_late to the register block's drop_late_event; its clocks, sdc, constrained and exceptions audits had not ended at this landing. Power, IR drop, DRC, the RTL match and gate-level simulation were not run on r54 (a power piece started beside the timing piece was stopped when memory ran short).
- Its own checks pass utilization (51.8%), SLVT share (9.5%), skew within each domain at both corners, scan shift, four-state reset and divider phase, and fail insertion delay and the skew of the line-to-scheduler crossing pairs at the fast corner (-83.6 ps against 80 ps).
- The RTL of this commit differs from r54's (6e1fa5d) in an assertion and a comment alone; the assertion holds the scheduler's tributary order to the round-robin rule.

Since the last landing:

- Underruns inside a frame (DR-47) are mended at their causes: a read of a requested tributary takes its bank ahead of the bank's write queue, so it never waits for a write; a ring whose requests have ended no longer keeps the short deadline of a requested ring; a frame starts only on a settled ring, whose allocation has held 8 words, or every word granted to it, for 6 line cycles; and a ring with a frame in progress fetches beyond the limit of idle rings. The bench gains `switch_calendar` (one tributary alone at a time, moving on after 1 to 60 line cycles, then tributary 7 alone) at 20 clients in `calendar` and at 32 clients in `make bench-clients`, and `calendar` gains seeds 314 and 376; each underran on the RTL of 299082a.
- Each bank write queue holds 6 words again (20 before). The admission checks every word against a bound of its bank's queue at its push; a new packet whose words lack room is refused, and an open packet whose word lacks room is refused at that word, its space given back, and counted in DROPS, which now counts up to two refusals of one client in a line cycle. In the bench only the review case that lines the queues up on one bank refuses packets this way (7 of its 40 aligned long packets).
- The core is sized for 15% growth (16.5% before), from the growth of r52 and r53; the die is 130,964 um2.
- The interface names the edge of the first transfer after a fabric reset (13 to 17 wait states at the second rising edge of `clk_fabric`) and gives the mean frame interval at three requests in four as 4.5 requests.

Open:

- Hold at the fast corner on r54: -2.8 ps (functional) and -3.1 ps (shift) at 1 and 2 captures of drop_late_event in the register block, from the admission's drop_late; the flow pads the register bridge and the delineator's captures by pattern (hold gap pairs), and these captures need the same, which is not yet in the flow.
- Insertion delay: 582.2, 577.2 and 526.3 ps on the line, queue and scheduler clocks of r54 against 420 ps, and 591.0 ps on `clk_scan`; the queue clock is 7.3 ps past the 569.9 ps listed on r51, its latest pin a bank write queue entry behind its clock gate.
- Skew across the line-to-scheduler crossing pairs at the fast corner: -83.6 ps against the own check's 80 ps (skew within each domain passes).
- Mutants: 25 of 30 caught (83.3%, below 85%) on the draw of 6e1fa5d; the survivors are an inverted position of the scheduler's tributary arbiter (0), a term of the admission's idle test that the client's open bit already covers (3), one bit of the row of a read queue's deepest entry (5), and the clock-structure mutants 21 and 28; the round-robin assertion does not reach the mutant runs, which simulate a netlist without the RTL's assertions, and the `wfq` round-robin case added since fails on survivor 0's change made by hand in a private build but has not been run by the mutants group.
- Size: the synthesized netlist has 266,630 cells, buffers and ties aside, against the requirements' estimate of about 50,000 instances (a bar of 75,000).
- Sign-off of r54: power, IR drop, DRC, the RTL match, gate-level simulation and the timing audits gave no verdict at this landing; review findings DR-31 and DR-43 stay open.
- Release 1.0: the items above are open.

Every check that misses its target stands in `signoff/pending` with its figure and the run behind it.

## Targets

"r54 sign-off" marks the sign-off groups and timing sessions that ended on r54, "r54 own check" the own checks on r54's repaired database with its final SPEF and netlist, and "flow" the final stage's own timing.

| target | limit | measured | run |
|---|---|---|---|
| setup, all clocks, every corner | 0 ps | functional +8.3, +180.4 and +242.2 ps at the slow, typical and fast corners; shift +5,459.4, +5,824.4 and +6,042.7 ps | r54 sign-off (slack) |
| hold, both modes, every corner | 0 ps | functional +17.1, +10.4 and **-2.8** ps at the slow, typical and fast corners; shift +16.0, +10.4 and **-3.1** ps (miss) | r54 sign-off (slack) |
| skew within each domain | 80 ps | slow corner: line 63.9, queue 69.3, scheduler 26.3, fabric 10.4 ps; fast corner: 49.0, 45.0, 16.2, 8.2 ps | r54 own check |
| skew across crossing pairs, both modes | 80 ps | slow corner -70.9 to +62.0 ps; fast corner **-83.6** ps on the line-to-scheduler pairs (miss) | r54 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 582.2, queue 577.2, scheduler 526.3, fabric 161.4 ps; `clk_scan` 591.0 ps (miss) | r54 own check |
| divider phase after reset and after shift | no mismatch | 142 edges, none | r54 own check |
| SLVT share | 35% | 9.5% | r54 own check |
| utilization on a 5:1 strip | 52% | 51.8%, core 806.00 x 161.19 um | r54 own check |
| die area | at most 132,000 um2 | 130,970 um2, die 807.08 x 162.27 um | r54 sign-off (goals) |
| static IR drop per rail | 3% | not run on r54 (1.47% on r46, an estimate) | r46 sign-off (ir) |
| power, workload activity | none | not run on r54 (183.6 mW on r46, an estimate) | r46 sign-off (power) |
| DRC, routing rules, LVS | no violation | router violations 0; LVS 7 of 7; DRC not run on r54 (passed on r30) | r54 sign-off (lvs) |
| scan shift through every chain | no mismatch | 8 chains, no mismatch | r54 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r54 own check |
| equivalence and RTL match of the final netlist | proved | equiv 6 of 6; the RTL match not run on r54 | r54 sign-off |
| structure, crossings, placement, grid, macros, electrical, corners, parasitics | pass | 7 of 7, 7 of 7, 4 of 4, 7 of 7, 11 of 11, 13 of 13, 11 of 11, 3 of 3 | r54 sign-off |
| gate-level simulation | every bench run, both netlists | not run on r54 (24 of 24 items on r41) | r41 sign-off |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | r54 sign-off (goals) |
| bench runs on the RTL | all twelve | 12 of 12 pass (17 of 17 items) | bench group, commit 6e1fa5d |
| line and branch coverage | 90% | 99.54% of the lines, 98.98% of the branches | coverage group, commit 6e1fa5d |
| mutants caught | 85% of 30, 70% of 20 in control | **83.3%** (25 of 30, miss) and 90% (18 of 20) | mutants group, commit 83f7151 |
| planned size | about 50,000 instances (the requirements' estimate), bar 75,000 cells | **266,630 cells** (miss), buffers and ties aside, at `CLIENTS` = 20 | r54 sign-off (size) |

The own checks (`checks/`) ran on r54's repaired database with the final SPEF and netlist, and wrote the crossing skew of every register pair to `build/srs/checks/crossing_skew.rpt`.
SRAM paths and the SRAMs' power rest on typical-only views, so those figures are estimates.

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
`.ci/run` was not run on this commit before the landing; its function step includes the mutants, which read 25 of 30 on the draw of commit 83f7151, below the bar of 85%, and the `wfq` round-robin case added since fails on a private bench build of the RTL with that survivor's change made by hand (both trials, 19 before 18) and passes on this RTL; the mutants group has not been run with it. On commit 58d082a (RTL of r53) it passed all five steps in 13.6 minutes.
The early run's audits, which time every endpoint of the placed design in each mode and corner, set that time, and no setting of the early run shortens them without leaving a check out.
