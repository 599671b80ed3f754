# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r57, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs and over the stretch west of the bank row, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**, and release 1.0 has not been made.
The current RTL (commit 8d036f3) gives each bank write queue eight words, so that packets that fit their queues are no longer refused at a word in ordinary traffic (`runs/r57-write-room.rst`).
Its layout, run r57, was made by this commit's flow from an empty build folder on 7 threads; it mends the function but misses layout figures that the previous layout, r56, met, so the work on it is open.

- r57 routes with no violation; its final stage reads +9.36 ps of setup and +15.55 ps of hold on the flow's extraction; the die is 808.43 x 162.54 um, 131,402 um2 (goal 132,000), on a core sized for 13% growth (15% would give 133,159 um2).
- Own checks on r57 (6 passed, 5 failed): utilization **52.6%** against 52% (fail); skew at the slow corner **95.7 ps** within clk_line and **86.4 ps** within clk_queue against 80 ps (fail; r56: 71.6 and 58.5 ps), every domain passes at the fast corner (worst 65.2 ps) and the crossing pairs pass; insertion delay **600.4, 585.4 and 540.6 ps** on the line, queue and scheduler clocks and **604.3 ps** on `clk_scan` (fail, and later than r56's 588.8, 566.9, 523.8 and 593.0 ps); SLVT share, scan shift, four-state reset and divider phase pass.
- Sign-off pieces on r57 that ended: structure (7 of 7), equivalence (6 of 6), placement (4 of 4), grid (7 of 7), macros (11 of 11), crossings (7 of 7), gate-level simulation (24 of 24), DRC (3 of 3, on a draw of windows), power (4 of 4, 186.7 mW, an estimate) and IR drop (2 of 2); size open on its pending row (269,960 cells). Timing sessions read from their tables: functional setup +21.5, +172.1 and +230.3 ps and hold +18.1, +10.5 and **-1.7 ps** at the slow, typical and fast corners (the fast-corner misses are queue manager `word_data` captures from `return_data`); shift setup +5,400.3 and +5,826.2 ps and hold +8.1 and +10.4 ps at the slow and typical corners. Not ended at this landing: the shift session at the fast corner and with it the slack, corners, parasitics and electrical groups; routing and RTL match; not run on r57: LVS and the four timing audits.
- `make function` on this commit: bench 17 of 17 items, coverage 99.54% of the lines and 98.99% of the branches, mutants 25 of 30 (83.3%, open on its pending row) and 19 of 20 in control. `make bench-clients` (32 clients) passes, the write room case included.

Open:

- r57's layout figures: skew within clk_line and clk_queue, utilization, insertion delay no worse than r56's, and functional hold at the fast corner (-1.7 ps); the die goal and 52% utilization leave about 470 um2 of cells over r56, and the added write queue entries take 812 um2.
- Insertion delay against 420 ps, mutants 25 of 30, size (269,960 cells against a bar of 75,000), review findings DR-31 and DR-43, release 1.0.
- `.ci/run` was not run on a clean clone of this landing before it; the last such run passed on a15b592.

Every check that misses its target and has a pending row stands in `signoff/pending` with its figure and the run behind it; the r57 layout misses above have no pending row yet.

## Targets

The table below gives r56, the layout of the RTL before 8d036f3; r57's figures are those above. "r56 sign-off" marks the sign-off groups and timing sessions run on r56, "r56 own check" the own checks on r56's last timing round's database with its final SPEF and netlist, and "flow" the final stage's own timing.

| target | limit | measured | run |
|---|---|---|---|
| setup, all clocks, every corner | 0 ps | functional +6.1, +181.9 and +233.0 ps at the slow, typical and fast corners; shift +5,496.0, +5,860.0 and +6,071.4 ps | r56 sign-off (slack) |
| hold, both modes, every corner | 0 ps | functional +18.0, +11.1 and +3.1 ps at the slow, typical and fast corners (the late-drop captures +7.3 ps at the fast corner, where r54 read -2.8 ps); shift +17.9, +11.1 and +1.6 ps | r56 sign-off (slack) |
| skew within each domain | 80 ps | slow corner: line 71.6, queue 58.5, scheduler 25.7, fabric 9.6 ps; fast corner: 56.2, 39.2, 15.9, 7.6 ps | r56 own check |
| skew across crossing pairs, both modes | 80 ps | slow corner -61.5 to +52.7 ps; fast corner -75.3 to +65.8 ps | r56 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 588.8, queue 566.9, scheduler 523.8, fabric 160.5 ps; `clk_scan` 593.0 ps (miss) | r56 own check |
| divider phase after reset and after shift | no mismatch | 142 edges, none | r56 own check |
| SLVT share | 35% | 9.7% | r56 own check |
| utilization on a 5:1 strip | 52% | 51.8%, core 806.00 x 161.19 um | r56 own check |
| die area | at most 132,000 um2 | 130,966 um2, die 807.08 x 162.27 um | r56 sign-off (goals) |
| static IR drop per rail | 3% | VDD 2.07% (14.5 mV), VSS 1.40% (9.8 mV), an estimate | r56 sign-off (ir) |
| power, workload activity | none | 187.7 mW, an estimate (the SRAMs' power is their stated figures) | r56 sign-off (power) |
| DRC, routing rules, LVS | no violation | DRC 3 of 3 (the deck on a draw of 276 of the die's 1,377 windows); routing 6 of 6; LVS 7 of 7; router violations 0 | r56 sign-off (drc, routing, lvs) |
| scan shift through every chain | no mismatch | 8 chains, no mismatch | r56 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r56 own check |
| equivalence and RTL match of the final netlist | proved | equiv 6 of 6; RTL match 7 of 7, with 3,615 of 226,103 compare points on 20,000 random cycles and the rest proved | r56 sign-off |
| structure, crossings, placement, grid, macros, electrical, corners, parasitics | pass | 7 of 7, 7 of 7, 4 of 4, 7 of 7, 11 of 11, 13 of 13, 11 of 11, 3 of 3 | r56 sign-off |
| gate-level simulation | every bench run, both netlists | 24 of 24 items (both netlists, three random starts and all ones) | r56 sign-off (gatesim) |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | bench group, this commit |
| bench runs on the RTL | all twelve | 12 of 12 pass (17 of 17 items) | bench group, this commit |
| line and branch coverage | 90% | 99.54% of the lines, 98.99% of the branches | coverage group, this commit |
| mutants caught | 85% of 30, 70% of 20 in control | **83.3%** (25 of 30, open) and 95% (19 of 20) | mutants group, this commit |
| planned size | about 50,000 instances (the requirements' estimate), bar 75,000 cells | **266,630 cells** (miss), buffers and ties aside, at `CLIENTS` = 20 | r56 sign-off (size) |

The own checks (`checks/`) ran on r56's last timing round's database with the final SPEF and netlist, and wrote the crossing skew of every register pair to `build/srs/checks/crossing_skew.rpt`.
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
`.ci/run` ran on a clean clone of commit a15b592, which has this landing's RTL, bench, pending list and flow: all five steps passed in 23.0 minutes, the function step reading OPEN on the mutants' pending row.
The early run's audits, which time every endpoint of the placed design in each mode and corner, set that time, and no setting of the early run shortens them without leaving a check out.
