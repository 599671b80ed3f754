# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r58, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs and over the stretch west of the bank row, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**, and release 1.0 has not been made.
The current RTL (commit cd5ad1a) holds a frame back while one of its first six words waits on a fetch that the read channels do not serve first, which mends an underrun inside a frame after a change of calendar, and keeps the bank write queues of eight words of 8d036f3 (`runs/r58-frame-start.rst`, `runs/r57-write-room.rst`).
Its layout, run r58, was made by the flow of commit 4d6fab2 on 7 threads (placement density 0.60, a clock balance stage, a stage that closes routing violations, and hold padding at the queue manager's returned-word captures); the figures below are r58's unless another run is named.

- r58 routes with no violation; its final stage reads +0.80 ps of setup and +18.66 ps of hold on the flow's extraction; the die is 809.78 x 162.81 um, 131,840 um2 (goal 132,000, sign-off goals group).
- Own checks on r58 (8 passed, 3 failed): skew at the slow corner 54.6, 40.5, 20.8 and 1.5 ps within the line, queue, scheduler and fabric domains, 50.0, 27.8, 17.0 and 2.0 ps at the fast corner, crossing pairs within -30.0 to +25.5 ps (slow) and -38.1 to +38.9 ps (fast), all against 80 ps; insertion delay 553.8, 528.9 and 501.9 ps on the line, queue and scheduler clocks and 557.9 ps on `clk_scan`, under r56's and over the 420 ps target (fail, pending row); utilization **52.1%** against 52% (fail: 151 um2 of cells over); SLVT share (9.3%), scan shift, four-state reset and divider phase pass.
- Sign-off pieces on r58: LVS (7 of 7), DRC (3 of 3, the deck on a draw of 276 of the die's 1,377 windows), structure (7 of 7), equivalence (6 of 6), placement (4 of 4), crossings (7 of 7), grid (7 of 7), macros (11 of 11), goals (die 131,841 um2; the bench figure comes from the function run) and size open on its pending row (269,926 cells). Timing sessions read from their tables: functional setup +9.6, +252.2 and +335.4 ps and hold +18.6, +10.5 and +3.2 ps at the slow, typical and fast corners; the queue manager's `word_data` captures, -1.7 ps on r57, read +10.9 ps at the fast corner.
- The bench (commit e5bc1f3) fails a transfer answered OKAY after fewer than the seven wait states that a transfer through the register bridge takes, and reads registers with the line reset entered 3 to 12 line cycles after the address phase as well as 13 to 16, each after a read that returns another value; a bridge whose acknowledge rises before its access ends, which passed the earlier bench, now fails it (`runs/r59-bridge-acknowledge.rst`).
- `make function` on e5bc1f3 (cd5ad1a's RTL): bench 17 of 17 items, coverage 99.54% of the lines and 98.99% of the branches, mutants 25 of 30 (83.3%, open on its pending row) and 19 of 20 in control. `make bench-clients` (32 clients) passes with this landing's bench; the gate-level simulation has not run with its new checks.

Open:

- Utilization 52.1% against 52% on r58: the sixteen write queue entries of 8d036f3 add 812 um2 at synthesis, and the die goal leaves no larger core (a row more gives 132,271 um2); r56 read 51.8%. Trials that took cells out (a clustered scan-enable tree, setup repair that gives slack back for area) did not lower the area at global routing (run record r58). No pending row stands for it.
- Not ended or not run on r58 at this landing: the three shift-mode timing sessions and with them the slack, corners, parasitics and electrical verdicts; routing and RTL match (running for 110 minutes at this landing); gate-level simulation, power and IR drop (not run; r57, with the same grid, passed power at 186.7 mW and IR drop); the four timing audits (clocks, sdc, constrained, exceptions); the hand-off views (`make srs-views`) have not been rebuilt from r58.
- A tributary with a frame in progress whose requests pause leaves the urgent set, and a word fetched for it then has no bound of its own on its return (specification, Encapsulator; design review DR-48); no bench case covers it.
- Insertion delay against 420 ps, mutants 25 of 30, size (269,926 cells against a bar of 75,000), review findings DR-31 and DR-43, release 1.0.

Every check that misses its target and has a pending row stands in `signoff/pending` with its figure and the run behind it.

## Targets

"r58 sign-off" marks the sign-off groups and timing sessions run on r58, "r58 own check" the own checks on r58's last timing round's database with its final SPEF and netlist, and "r56" the figures of the last layout whose sign-off ended in full, where r58's piece did not end.

| target | limit | measured | run |
|---|---|---|---|
| setup, all clocks, every corner | 0 ps | functional +9.6, +252.2 and +335.4 ps at the slow, typical and fast corners; shift not ended on r58 (r56: +5,496.0, +5,860.0 and +6,071.4 ps) | r58 sign-off (timing sessions, tables) |
| hold, both modes, every corner | 0 ps | functional +18.6, +10.5 and +3.2 ps at the slow, typical and fast corners (`word_data` captures +10.9 ps at the fast corner); shift not ended on r58 (r56: +17.9, +11.1 and +1.6 ps) | r58 sign-off (timing sessions, tables) |
| skew within each domain | 80 ps | slow corner: line 54.6, queue 40.5, scheduler 20.8, fabric 1.5 ps; fast corner: 50.0, 27.8, 17.0, 2.0 ps | r58 own check |
| skew across crossing pairs, both modes | 80 ps | slow corner -30.0 to +25.5 ps; fast corner -38.1 to +38.9 ps | r58 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 553.8, queue 528.9, scheduler 501.9, fabric 100.8 ps; `clk_scan` 557.9 ps (miss) | r58 own check |
| divider phase after reset and after shift | no mismatch | 142 edges, none | r58 own check |
| SLVT share | 35% | 9.3% | r58 own check |
| utilization on a 5:1 strip | 52% | **52.1%** (miss), core 808.70 x 161.73 um | r58 own check |
| die area | at most 132,000 um2 | 131,841 um2, die 809.78 x 162.81 um | r58 sign-off (goals) |
| static IR drop per rail | 3% | not run on r58; r56: VDD 2.07% (14.5 mV), VSS 1.40% (9.8 mV), an estimate | r56 sign-off (ir) |
| power, workload activity | none | not run on r58; r57: 186.7 mW, an estimate (the SRAMs' power is their stated figures) | r57 sign-off (power) |
| DRC, routing rules, LVS | no violation | DRC 3 of 3 (the deck on a draw of 276 of the die's 1,377 windows); LVS 7 of 7; router violations 0; routing rules not ended on r58 (r56: 6 of 6) | r58 sign-off (drc, lvs, routing) |
| scan shift through every chain | no mismatch | 8 chains, no mismatch | r58 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r58 own check |
| equivalence and RTL match of the final netlist | proved | equiv 6 of 6; RTL match not ended on r58 (r56: 7 of 7) | r58 sign-off |
| structure, crossings, placement, grid, macros, electrical, corners, parasitics | pass | 7 of 7, 7 of 7, 4 of 4, 7 of 7, 11 of 11 on r58; electrical, corners and parasitics not ended on r58 (r56: 13 of 13, 11 of 11, 3 of 3) | r58 sign-off, r56 sign-off |
| gate-level simulation | every bench run, both netlists | not run on r58 (stopped to leave memory for LVS); r57: 24 of 24 items | r57 sign-off (gatesim) |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | bench group, e5bc1f3 (cd5ad1a's RTL) |
| bench runs on the RTL | all twelve | 12 of 12 pass (17 of 17 items) | bench group, e5bc1f3 (cd5ad1a's RTL) |
| line and branch coverage | 90% | 99.54% of the lines, 98.99% of the branches | coverage group, e5bc1f3 (cd5ad1a's RTL) |
| mutants caught | 85% of 30, 70% of 20 in control | **83.3%** (25 of 30, open) and 95% (19 of 20) | mutants group, e5bc1f3 (cd5ad1a's RTL) |
| planned size | about 50,000 instances (the requirements' estimate), bar 75,000 cells | **269,926 cells** (miss), buffers and ties aside, at `CLIENTS` = 20 | r58 sign-off (size) |

The own checks (`checks/`) ran on r58's last timing round's database with the final SPEF and netlist, and wrote the crossing skew of every register pair to `build/srs/checks/crossing_skew.rpt`.
SRAM paths and the SRAMs' power rest on typical-only views, so those figures are estimates.
Short excerpts of r58's sign-off reports stand in its run record (`runs/r58-frame-start.rst`).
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
`.ci/run` ran on a clean clone of commit e5bc1f3, which has this landing's RTL, bench, pending list and flow (the landing changes one comment of the bench and the documents): all five steps passed in 32.1 minutes, beside other runs on the machine, the function step reading OPEN on the mutants' pending row.
The early run's audits, which time every endpoint of the placed design in each mode and corner, set that time, and no setting of the early run shortens them without leaving a check out.
