# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r51, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**, and release 1.0 has not been made.
The figures below come from two layouts of the merged RTL (commit 119e850): r51, built by this commit's flow (commit d2a9d0e) with its own checks (`runs/r51-routing-margin.rst`), and r46, built by the flow of commit 69c69fe, with its sign-off pieces (`runs/r46-signoff.rst`).

- r51 is `make srs-final` from an empty build folder, the layout on 7 threads. It routes with no violation, its final stage reads +0.53 ps of setup and +15.06 ps of hold in the functional mode at the slow corner on the flow's extraction, and its own checks pass utilization (51.0%), SLVT share, crossing skew, scan shift, four-state reset and divider phase, and fail skew within the line and queue domains and insertion delay. The sign-off's timing groups were started on it and had given no verdict at this landing (five of six sessions ended and met setup and hold, `runs/r51-routing-margin.rst`); no other sign-off group has run on r51.
- r46 has the same die, 131,403 um2, under the goal of 132,000; its sign-off pieces passed every group that ended but timing, whose slack group misses hold in shift at the fast corner by 8.9 ps at 7 register-bridge endpoints.

Since the last landing:

- The register bridge's hold pad in shift adds a real 20 ps: set on a clock pin it had taken the place of the clock's 10 ps of hold uncertainty. The repair before routing pads it too, and the last repair round, which takes every gain in the functional mode, leaves the bridge's hold buffers and clock nets as they are (`flow/hold_gap.tcl`).
- Global routing keeps a share of each layer's tracks back for detailed routing (M2 0.25, M3 0.15, M4 to M7 0.1): with none, r47 and r49 did not route (8,339 and 23,067 violations) where the encapsulator's upper middle holds 65 to 68% of cell area; r51 routed in 20 minutes. The layout runs on 7 threads.
- The divider phase check passes on r51's final netlist, with the `scan_mode` synchronizer off the chains (it failed 45 of 142 edges on r46's).
- The margin from core to die is 0.54 um in place of 1.08, which takes the die from 132,453 um2 (r41) to 131,403 um2 with the core unchanged (`runs/r46-die-margin.rst`); the last repair round on the routed database takes every gain.
- At a frame start the next packet's slot is freed as well when that packet has been fetched whole, and a backlog drains at 4.500 line cycles a packet against 4.5 (`runs/r39-slot-count.rst`). Each read channel serves tributaries with a calendar request in flight first (`runs/r38-calendar-priority.rst`).

Open:

- Sign-off of r51: no group has given a verdict on it yet. Five of its six timing sessions had ended at this landing and met setup and hold (functional +19.9, +201.5 and +250.1 ps of setup and +16.8, +10.0 and +1.7 ps of hold at the slow, typical and fast corners; shift +9.1 and +1.7 ps of hold at the typical and fast corners); shift at the slow corner had not ended. On r46 hold in shift at the fast corner missed by 8.9 ps at the register bridge; on r51, with the fix, that session meets hold.
- Skew within a domain on r51: the line tree spreads 109.3 ps at the slow corner and 87.3 ps at the fast one, the queue tree 81.8 ps at the slow corner, against 80 ps (r46: 68.6 and 75.7 ps); the spread comes with the routed wires and has not been traced.
- Insertion delay: 590.0, 569.9 and 542.6 ps on the line, queue and scheduler clocks of r51 against 420 ps, and 594.8 ps on `clk_scan`, after four tree structures were compared (r23).
- Sign-off groups with no verdict on r46: gatesim (stopped by the memory guard; it passed 24 of 24 items on r41), routing, DRC and LVS, and clocks, sdc, constrained and exceptions, whose verdicts were lost with the machine that held them.
- Seeds of the `calendar` test beyond the configured run can still underrun (4 of seeds 1 to 384, DR-47, r38), five surviving mutants have no catching test (r42), and review findings DR-31 and DR-43 stay open.
- Size: the synthesized netlist has 264,321 cells against the requirements' estimate of about 50,000 instances (a bar of 75,000), because the encapsulator keeps its 240 prefetched words in flip-flops with their read and copy logic, about half of all cells, and the queue manager's write and read queues take most of the rest.
- Release 1.0: a whole sign-off run of this design needs more memory and time than this machine and a working session give, and the items above are open.

Every open item stands in `signoff/pending` with its figure and the run behind it.

## Targets

"r46 sign-off" marks the groups and timing sessions of r46's sign-off pieces, "r51 own check" the own checks on r51's repaired database with its final SPEF and netlist, and "flow" the final stage's own timing. r46 and r51 are the same RTL laid out by the flows of commits 69c69fe and d2a9d0e; the sign-off figures are r46's until the sign-off of r51 ends. Bench, coverage and mutant figures are from the function piece on commit 8fea871, whose RTL and bench are r46's.

| target | limit | measured | run |
|---|---|---|---|
| setup, all clocks, every corner | 0 ps | functional +3.9, +211.2 and +268.3 ps at the slow, typical and fast corners; shift +5,431.4, +5,839.3 and +6,072.2 ps | r46 sign-off |
| hold, both modes, every corner | 0 ps | functional +20.3, +9.6 and +1.6 ps at the slow, typical and fast corners; shift +16.4, +11.1 and **-8.9 ps** (miss, 7 register-bridge endpoints) | r46 sign-off |
| skew within each domain | 80 ps | slow corner: line **109.3** (miss), queue **81.8** (miss), scheduler 43.3, fabric 1.0 ps; fast corner: line **87.3** (miss), 61.5, 25.9, 1.3 ps; both modes alike (r46: line 68.6, queue 75.7 ps) | r51 own check |
| skew across crossing pairs, both modes | 80 ps | -55.1 to +55.7 ps over 56,800 register pairs, both modes and corners | r51 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 590.0, queue 569.9, scheduler 542.6, fabric 71.8 ps; `clk_scan` 594.8 ps (miss) | r51 own check |
| divider phase after reset and after shift | no mismatch | 142 edges on the RTL and on r51's final netlist, none (r46's: 45 of 142 wrong after shift) | r51 own check |
| SLVT share | 35% | 8.6% | r51 own check |
| utilization on a 5:1 strip | 52% | 51.0% (r46: 50.7% at the sign-off's placement group), core 807.35 x 161.46 um | r51 own check |
| die area | at most 132,000 um2 | 131,403 um2, die 808.43 x 162.54 um | r46 sign-off (goals) |
| static IR drop per rail | 3% | 1.47% (10.3 mV), an estimate: the SRAMs' power is their stated figure | r46 sign-off (ir) |
| power, workload activity | none | 183.6 mW at the typical corner, 96.8 mW of it the SRAMs' stated figures, an estimate | r46 sign-off (power) |
| DRC, routing rules, LVS | no violation | router violations 0 on r46 and on r51; the DRC, LVS and routing groups had not ended on r46 and have not run on r51 (DRC passed on r30, LVS on r27) | r46 flow |
| scan shift through every chain | no mismatch | 8 chains of 90 to 13,173 flip-flops, no mismatch | r51 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r51 own check |
| equivalence and RTL match of the final netlist | proved | equiv 6 of 6, rtl 7 of 7 (2,656 of 224,786 compare points by 20,000 random cycles) | r46 sign-off |
| structure, crossings, placement, grid, macros | pass | 7 of 7, 7 of 7, 4 of 4, 7 of 7, 11 of 11 | r46 sign-off |
| gate-level simulation | every bench run, both netlists | 24 of 24 items on r41; not ended on r46 | r41 sign-off |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | bench `workload`, commit 8fea871 |
| bench runs on the RTL | all twelve | 12 of 12 pass (17 of 17 items) | bench group, commit 8fea871 |
| line and branch coverage | 90% | 99.68% of the lines, 99.34% of the branches | coverage group, commit 8fea871 |
| mutants caught | 26 of 30, 14 of 20 in control | 90% of 30 and 90% of 20 in control (27 and 18) | mutants group, commit 8fea871 |
| planned size | about 50,000 instances (the requirements' estimate), bar 75,000 cells | **264,321 cells** (miss), at `CLIENTS` = 20 | r46 sign-off (size) |

The own checks (`checks/`) ran on r51's repaired database with the final SPEF and netlist, and wrote the crossing skew of every register pair to `build/srs/checks/crossing_skew.rpt`.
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
On a clean clone of commit 553ac25, `.ci/run` passed all five steps in 47 minutes, beside a sign-off run on the same machine, against the aim of 20: the function checks took 6 minutes, the flow through detailed placement 11, the equivalence proof 3, the floorplan check under one, and the early run 36 (on commit d8cc1e0, 29 minutes, all but 70 s in its constraint audits), which sets the time.
The audits time every endpoint of the placed design in each mode and corner, and no setting of the early run shortens them without leaving a check out.
On r46's placed database (the flow of commit 69c69fe) the floorplan check passed in 23 s and the equivalence proof in 3 minutes; the early run and the whole `.ci/run` were not run on this commit before it landed, and on r47's placed database, the flow of this commit, the floorplan check passed with the `scan_mode` synchronizer off the chains.
