# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r26, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out; r27 and r29 are the same layout (below).
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**.
The RTL, the testbench, the constraints and the flow from synthesis to GDS are complete at full size, and the current RTL (commit 68f1bf9) routes with no routing violation.

Layouts behind the figures below:

- r26: built from commit a46393c; its database was lost with the machine that held it.
- r27: built from commit d8cc1e0, whose flow inputs are r26's, in 38 minutes on 8 threads; every stage figure that was compared equals r26's (`runs/r27-signoff.rst`). The whole sign-off run started on it (`signoff run signoff/srs.toml -j 10 --record`) had not finished at this landing; the groups it finished are listed below.
- r29: built from commit 124f60f, r27's placed database run again from the clock tree stage with the clock gate copies named as the database holds them. Its stage figures, cell area and slack equal r27's; only the names of 952 gate copies, their clock nets and two inverters differ. It has no sign-off run of its own yet.
- r30: built from commit 473dd7d, r29's routed database run again through the repair rounds, which now read the constraints again on the routed wires and pad the register bridge by 20 ps; the flow's figures are within 0.1 ps of r29's. It has no sign-off run or own checks yet.

Since the last landing:

- The encapsulator got a region of its own beside its pins, its memories face it, and the egress and ingress pins lie over their units in bus order. After global routing the worst setup slack went from -353.6 ps (r18) to +17.5 ps (r26), and the current RTL routes clean (`runs/r22-encapsulator-region.rst`).
- A waiting packet's length word carries the next packet's length, so a long backlog drains at one 64-byte packet every 5.0 line cycles instead of 7.8 (`runs/r20-length-drain.rst`).
- The encapsulator serves its fetches by deadline, and `calendar` runs seeds 2, 3, 5 and 8 and passes; 44 of 48 seeds probed pass, against 14 before (`runs/r21-fetch-deadline.rst`).
- Four clock tree structures were compared stage by stage (`runs/r23-insertion-delay.rst`); the tree hub stands in the middle of the divided registers, clock gates are copied for every 32 registers, and the tree aims at 40 ps of slew.
- The cause of the hold gap between the flow and the sign-off was found on r27: the clock gate copies were named with the escapes of their names stripped, so the sign-off's timer could not match them or their clock nets in its SPEF and timed their wires as nothing, which put the registers behind them early (worst hold -14.5 ps at the fast corner in both modes on r27). The flow now keeps the escapes (r29), and the repair rounds read the constraints again on the routed wires so that the port budgets follow the routed tree (r30).
- Hand-off views at three corners that are read back by `make srs-views`, and a crossing skew report at both corners (`doc/integration.rst`).
- The landing checks run the function checks beside the flow, and the placed-design checks beside one another: about 40 minutes as timed on r27's commit.

Open:

- Hold at the fast corner: the sign-off read -14.5 ps on r27 in both modes, at registers launched behind clock gate copies. On r29, a probe that loads the layout as the sign-off does (its database from the DEF, its SPEF, OpenROAD's timer) read a worst hold of +1.69 ps in the functional mode and 6 misses in shift, all in the register bridge: -10.97 ps at the first flop of chain 1 from `scan_in[1]`, and -1.9 ps or less at its captures from the AHB slave. On r30 a probe with the sign-off's extraction and timer commands read no miss in shift at the fast corner (worst +1.69 ps). A sign-off run on r30 is still to come.
- Insertion delay: 608.0, 577.2 and 554.8 ps on the line, queue and scheduler clocks of r27 against 420 ps, after four tree structures were compared (r23).
- Utilization: 52.2% on r27 against 52%. The cells grow 15.8% to 17.4% from synthesis to routing between runs; 24,260 hold buffers take 1.2 points, most of them for registers of the encapsulator, whose routed tree spreads from 538.8 to 608.0 ps (`runs/r27-signoff.rst`).
- The bench run `lengths` fails in its last phase: a backlog drains at one 64-byte packet every 5.019 line cycles against the 4.5 of the line rate, set by the four next-packet slots of its tributary (DR-27, DR-30). While it fails, the sign-off runs neither coverage nor mutants, which pass on a copy whose drain only prints its miss (r20, r21), and gate-level simulation fails that run on both netlists (22 of 24 items pass, r27).
- `calendar` seeds 9, 31, 33 and 48, outside the configured run, still underrun (r21).
- The review of the length queue section left six serious and eleven minor findings open (DR-30 to DR-46), among them the order of a link against the second packet's tail commit.
- Setup at the slow corner, clock slew at the typical corner, power and IR drop have no sign-off figure on the current RTL: the run on r27 had not reached them at this landing.
- Release 1.0 has not been made.

Every open item stands in `signoff/pending` with its figure and the run behind it.

## Targets

Figures marked r27 are from the layout built from commit d8cc1e0 (the RTL of commit 68f1bf9) with `make srs-final` on 8 threads; "r27 sign-off" means the groups that the whole run on r27 finished, and "flow" the final stage's own timing session on its extracted parasitics. Bench figures are from the RTL of commit 68f1bf9 (`make function` on commit d8cc1e0).

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, all clocks | 0 ps | flow +2.5 ps; the sign-off's functional session at the slow corner not reached, +5,896 ps in shift there; +217.9 ps at the typical and +315.9 ps at the fast corner (functional mode) | r27 flow, r27 sign-off |
| hold, functional and shift, slow and fast | 0 ps | -14.5 ps at the fast corner in both modes (10 and 5 paths listed), -2.5 ps at the typical corner (functional); flow +16.6 ps at the slow corner; on r29, probed as the sign-off loads it at the fast corner: +1.7 ps functional, -11.0 ps in shift at 6 register-bridge endpoints; on r30 +1.7 ps in shift; +8.3 ps in shift at the slow corner on r27 | r27 sign-off, r29 and r30 probes |
| slew, capacitance, fanout | library limits | met at the fast and typical corners (functional) and the fast corner (shift): worst slew 244 ps against 320 ps | r27 sign-off |
| clock slew at the typical corner | 60 ps | no figure: the clocks check runs after every corner | r27 sign-off not finished |
| skew within each domain | 80 ps | slow corner: line 78.3, queue 41.3, scheduler 24.9, fabric 3.9 ps; fast corner: 59.8, 34.6, 13.5, 2.9 ps | r27 own check |
| skew across crossing pairs, both modes | 80 ps | -53.1 to 44.4 ps over 12,979 register pairs, both modes and corners | r27 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 608.0, queue 577.2, scheduler 554.8, fabric 97.3 ps; `clk_scan` 612.5 ps (miss) | r27 own check |
| SLVT share | 35% | 6.2% | r27 own check |
| utilization on a 5:1 strip | 52% | 52.2% (miss), core 804.65 x 160.92 um | r27 own check |
| die area | at most 132,000 um2 | 131,575 um2, die 806.81 x 163.08 um | r27 floorplan |
| static IR drop per rail | 3% | no figure on the current RTL; 1.70% on VDD and 1.58% on VSS on r17, estimates | r17 sign-off |
| power, workload activity | none | no figure on the current RTL; 162.2 mW on r17, an estimate | r17 sign-off |
| DRC, routing rules, LVS | no violation | DRC and LVS pass; router markers 0 | r27 sign-off, r27 flow |
| scan shift through every chain | no mismatch | 8 chains of 90 to 13,048 flip-flops, no mismatch | r27 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r27 own check |
| equivalence of the final netlist | proved | proved against the synthesized netlist (equiv) and matched to the RTL (rtl: 1,412 of 223,466 points by 20,000 random cycles) | r27 sign-off |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | bench `workload`, commit d8cc1e0 |
| bench runs on the RTL | all twelve | 11 of 12 pass (16 of 17 items), `lengths` fails in its drain phase at 5.019 line cycles a packet against 4.5 | r27 sign-off, `make function` |
| line and branch coverage | 90% | not run while `lengths` fails; passes on a copy whose drain only prints its miss | r21 |
| mutants caught | 26 of 30, 14 of 20 in control | not run while `lengths` fails; 28 of 30 and 17 of 20 on the same copy | r21 |
| planned size | 260,000 cells, bar 390,000 | 262,923 cells, 261,940 of them buffers and ties aside, at `CLIENTS` = 20 | r27 sign-off (size) |

The own checks (`checks/`) ran on r27's repaired database with the final SPEF and netlist.
SRAM paths and the SRAMs' power rest on typical-only views, so those figures are estimates.
Sign-off groups that passed on r27: lock, design, size, structure, equiv, crossings, grid, placement, lvs, rtl, drc; open on the pending list: bench, coverage, mutants, gatesim; not finished at this landing: macros, routing, power, ir and the timing groups (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions), whose reports above were read from the sessions that had ended.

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
On a clean clone of commit 35e1e06, with the steps one after another, it took 58 minutes, 36 of them in the early run's constraint audits of the placed design, against the aim of 20.
The function checks now run beside the flow, and the equivalence proof, the early run and the floorplan check beside one another after it; on commit d8cc1e0, timed from the steps' logs in a build folder beside other runs, the function checks took 9 minutes, the flow through detailed placement 10, the early run 29 (all but 70 s in its audits), the equivalence proof 3 and the floorplan check under one, about 40 minutes in all before the tools are installed, still twice the aim.
A clean clone has not been timed since.
The audits time every endpoint of the placed design in each mode and corner, and no setting of the early run shortens them without leaving a check out.
