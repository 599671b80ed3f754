# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r41, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**.
The RTL passes every bench run, coverage and the mutant bars, and its layout r41 routes with no violation, meets setup and hold in every mode and corner that the sign-off has timed, and passes the equivalence and gate-level simulation groups listed below.
The clock insertion delay misses the specification on the three synchronous clocks, r41's die is 453 um2 over its goal, and the sign-off groups listed as not run below have no verdict on r41 (open items below).

Layouts behind the figures below:

- r41: the merged RTL (commit 119e850), built with `make srs-final` on 8 threads into an empty build folder from commit 119e850, whose flow equals that of commit a425d80. Its sign-off ran in pieces on commits a425d80 and 5a30051, whose sign-off inputs are equal, each `signoff run signoff/srs.toml --only ...` with its own `--out` (`runs/r41-signoff.rst`).
- r44: the same RTL built by the flow of this commit, which repairs the design rules once more after the setup repair at detailed placement (below). It was built from r41's netlist after global placement on 8 threads: +33.77 ps of setup and +15.32 ps of hold at global route, no router violation, and +3.75 ps of setup and +19.11 ps of hold in the final stage's own timing; the landing checks' floorplan check, equivalence proof and early sign-off run passed on its placed database. It has had no sign-off run.

Since the last landing:

- At a frame start the next packet's slot is now freed as well when that packet has been fetched whole, with its length in a head register of the tributary (240 flip-flops), and a backlog drains at the line rate, 4.500 line cycles a packet against 4.5 (`runs/r39-slot-count.rst`).
- Each read channel now starts the reads of tributaries with a calendar request in flight ahead of all others, and a frame waits for its second data word when that word was fetched before its tributary's requests began (`runs/r38-calendar-priority.rst`). On the merged RTL the `calendar` run passes its 23 seeds, and 4 of seeds 1 to 384 (230, 314, 345 and 376) underrun when each runs alone, against 19 of seeds 1 to 96 before.
- With every bench run passing, coverage reached 99.68% of the lines and 99.34% of the branches, and the mutants 27 of 30 and 18 of 20 in control logic. The five survivors were traced by hand, and none could be caught at the ports within the bench's rules (`runs/r42-mutant-tests.rst`).
- r33's netlist did not do what its RTL does: the stage that stitches the chains again after the tree moved, with each scan output, the input of a repair buffer that also drove logic. The sign-off's IR drop group found it when its workload run on r33's final netlist failed with 1,167 errors. Each scan output is now joined to its chain's new last flip-flop directly, and the stage follows inverter pairs and deep repair trees (`runs/r40-scan-outputs.rst`). On r41 the equivalence group proves the final netlist equal to the synthesized one, and the workload passes on the final netlist from all four starts.
- A core two rows smaller (r43, 596 rows, 131,575 um2 of die) left 4,839 violations after detailed routing in the encapsulator east of the bank row, so r41 keeps its 598 rows (`runs/r41-signoff.rst`).
- On r41 the setup repair at detailed placement had rebuffered one net of the `scan_en` tree to 65 pins against the bound of 64, which the floorplan check of the landing checks failed; the flow now repairs the design rules once more after it.

Open:

- Insertion delay: 551.3, 546.0 and 516.8 ps on the line, queue and scheduler clocks of r41 against 420 ps, and 560.5 ps on `clk_scan`, after four tree structures were compared (r23).
- Die area: 132,453 um2 on r41 against at most 132,000 um2. A core of 596 rows, the next step down, did not route (r43).
- Sign-off groups with no verdict on r41: structure, crossings, rtl, placement, macros, grid, routing, power, IR drop, DRC, LVS, goals, and the timing groups sdc, constrained, exceptions and clocks. On r33, the layout before, IR drop could not run because its netlist was faulty, so the block has no IR drop figure on the current RTL.
- Seeds of the `calendar` test beyond the configured run can still underrun, mostly where a write queue of three words holds a bank while a requested tributary's refill waits for it (DR-47, r38).
- Five surviving mutants have no test that catches them (r42).
- Review findings DR-31 (no bound on a length read's wait for its channel) and DR-43 (recovery after a region write during a drain unproven) stay open.
- Release 1.0 has not been made: a whole sign-off run on this machine needs about 33 GB for the sign-off's own process and about 12 GB for each of its timing sessions, which run one after another, so one run takes longer than a working session here.

Every open item stands in `signoff/pending` with its figure and the run behind it.

## Targets

Figures marked r41 are from the layout built from commit 119e850 (the merged RTL) with `make srs-final` on 8 threads; "r41 sign-off" marks the groups and timing sessions of its sign-off pieces, and "flow" the final stage's own timing session on its extracted parasitics. Bench, coverage and mutant figures are from the merged RTL (`--only lock,design,bench,coverage,mutants` on commit 119e850).

| target | limit | measured | run |
|---|---|---|---|
| setup, all clocks, every corner | 0 ps | functional +29.3 ps at the slow corner, +228.4 ps at the typical, +282.4 ps at the fast; shift +5,336.9, +5,793.9 and +6,057.2 ps; the slack group passed 48 of 48 items | r41 sign-off |
| hold, both modes, every corner | 0 ps | functional +16.5, +9.9 and +3.4 ps at the slow, typical and fast corners; shift +7.6, +9.9 and +0.9 ps | r41 sign-off |
| slew, capacitance, fanout | library limits | worst slew 278.2 ps against 320 ps, capacitance 15.7 fF against 23.0 fF; electrical group passed 13 of 13 items (no fanout limit in Liberty or the SDC) | r41 sign-off |
| clock slew at the typical corner | 60 ps | no verdict on r41 (the clocks group had not ended); 42.3 ps at worst in a probe of r33 that loads the layout as the sign-off does | r33 probe |
| skew within each domain | 80 ps | slow corner: line 68.0, queue 42.4, scheduler 43.7, fabric 1.8 ps; fast corner: 47.4, 28.0, 27.7, 1.6 ps | r41 own check |
| skew across crossing pairs, both modes | 80 ps | -50.3 to 47.8 ps over 14,200 register pairs, both modes and corners | r41 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 551.3, queue 546.0, scheduler 516.8, fabric 80.1 ps; `clk_scan` 560.5 ps (miss) | r41 own check |
| SLVT share | 35% | 6.7% | r41 own check |
| utilization on a 5:1 strip | 52% | 51.0%, core 807.35 x 161.46 um | r41 own check |
| die area | at most 132,000 um2 | 132,453 um2, die 809.51 x 163.62 um (miss) | r41 floorplan |
| static IR drop per rail | 3% | no figure on the current RTL; 1.70% on VDD and 1.58% on VSS on r17, estimates | r17 sign-off |
| power, workload activity | none | 138.0 mW at the typical corner on r30, the RTL before the merged fixes, 47.9 mW of it the SRAMs' stated figures, an estimate | r30 sign-off (power) |
| DRC, routing rules, LVS | no violation | router violations 0 on r41; DRC, LVS and the routing check not run on r41 (DRC passed on r30, LVS on r27) | r41 flow |
| scan shift through every chain | no mismatch | 8 chains of 90 to 13,173 flip-flops, no mismatch | r41 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r41 own check |
| equivalence of the final netlist | proved | proved against the synthesized netlist (equiv); the placed netlist proved against the RTL (`make srs-equiv`) | r41 sign-off, r41 |
| gate-level simulation | every bench run, both netlists | every run passes on the synthesized and final netlists from all four starts (24 of 24 items) | r41 sign-off |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | bench `workload`, merged RTL |
| bench runs on the RTL | all twelve | 12 of 12 pass (17 of 17 items): `lengths` drains at 4.500 line cycles a packet against 4.5, and `calendar` passes its 23 seeds | bench group, merged RTL |
| line and branch coverage | 90% | 99.68% of the lines, 99.34% of the branches | coverage group, merged RTL |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 18 of 20 in control (90%) | mutants group, merged RTL |
| planned size | 260,000 cells, bar 390,000 | 264,321 cells, 263,209 of them buffers and ties aside, at `CLIENTS` = 20 | r41 sign-off (size) |

The own checks (`checks/`) ran on r41's repaired database with the final SPEF and netlist.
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
| `make srs-own-checks CHECK_DB=...` | utilization, SLVT share, clock skew at the slow and fast corners, insertion delay, scan shift and four-state reset |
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
On r44, the placed database of this commit's flow, the equivalence proof passed in under 2 minutes, the floorplan check passed, and the early run passed lock, placement, exceptions, constrained and sdc in 26 minutes with 4 cores beside other runs; the whole `.ci/run` was not run on this commit before it landed.
