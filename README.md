# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r17, drawn by `make doc/layout.png` (`flow/picture.tcl`) with the supply mesh hidden: the banks stand in facing pairs at the centre of the strip, ingress on the north edge, egress on the south edge, and the AHB, clock, reset and test pins on the west end; the decaps that fill the free rows show red.
r17 was built from the RTL before the egress rings (commit 705fb3a), and the current RTL has no routed layout yet.

## Status

The design is **not signed off**.
The RTL, the testbench, the constraints and the flow from synthesis to GDS are complete at full size.

Since r17 the egress path was rebuilt so that every bench run passes: each egress tributary keeps a ring of 12 prefetched words in stream order and four next-packet slots, each client six lengths, at most 12 fetches wait for a bank, and a packet that shares an ingress word with its tributary's previous packet in another queue is dropped (`doc/design_review.rst`, DR-21 to DR-29, and `runs/r18-egress-rings.rst`).
On the RTL of commit a996658 the twelve bench runs, coverage and mutants passed.
On the current RTL (commit 7f7b7cd), whose length words carry the next packet's length, eleven runs pass and `lengths` fails in its last phase, the drain of a long backlog at the line rate.
The sign-off cannot run coverage and mutants while a run fails, and on a copy whose drain only prints its miss they pass: 99.67% of lines, 99.32% of branches, 27 of 30 mutants over all modules and 17 of 20 in control logic (r20).
The rings took synthesis from 166,160 to 252,023 cells.
The netlist placed with +55.8 ps of setup slack, but after global routing the encapsulator's pipeline missed the line clock by up to 354 ps (r18), so its floorplan and routing are the next work.

The last whole sign-off run (`signoff run signoff/srs.toml -j 12 --record`) ran on r17, the layout of the earlier RTL; its results are in `runs/r17-edge-supply.rst`.
Every open item stands in `signoff/pending` with its figure and the run behind it.

Closed since r17: the bench runs `calendar`, `single` and `review` (and `review` with seed 40) and the testbench's drain loop.

Open:

- The current RTL has no routed layout: after global routing of r18 the encapsulator's read of the prefetched words, its output pipeline and the fill of the rings miss the line clock by up to 354 ps (TNS -32.2 ns).
- `calendar` runs seeds 2, 3 and 5 after its own and passes with the fetches served by deadline (r21); of 48 seeds probed outside it, 31 and 48 still underrun on tributary 5 when it is requested in every cycle, and 9 and 33 in the random phase.
- The bench run `lengths` fails in its last phase: a client whose backlog has passed ten packets drains at one 64-byte packet every 5.981 line cycles against the 4.5 of the line rate, set by the four next-packet slots of its tributary (DR-27, r20). Its lengths now keep up, as the same drain with the tributary requested in three cycles of four shows (6.000 against 6). While the run fails, the sign-off runs neither coverage nor mutants.
- On r17: hold in shift at the fast corner misses by 7.3 ps at six register-bridge endpoints, clock insertion delay misses 420 ps by 118 to 127 ps, and two clock pins break the 60 ps slew limit at the typical corner.
- The synthesized netlist has 252,023 cells against the sign-off bar of 150,000, from a plan of 50,000.

## Targets

Figures marked r17 are from the layout built from commit 705fb3a (the RTL before the egress rings) with `make srs-final` on 8 threads, and those marked r18 from commit a996658; bench figures are from the RTL of commit 7f7b7cd with the testbench of commit 1028cf3.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, all clocks | 0 ps | r17 sign-off +47.6 ps (line), queue +207.0, scheduler +509.8, fabric +564.2 ps; r18 placed +55.8 ps, after global routing -353.6 ps | r17 sign-off, r18 flow |
| hold, functional, slow and fast | 0 ps | +20.4 ps slow, +2.9 ps fast | r17 sign-off |
| hold, shift, slow and fast | 0 ps | +20.4 ps slow; -7.3 ps fast on 6 register-bridge endpoints | r17 sign-off |
| slew, capacitance, fanout | library limits | met at every corner in the electrical group; 2 clock pins at 65.8 ps against 60 ps at the typical corner in the clocks group | r17 sign-off |
| skew within each domain | 80 ps | line 41.8, queue 41.0, scheduler 43.7, fabric 1.8 ps (dividers listed apart) | r17 own check |
| skew across crossing pairs, both modes | 80 ps | -37.4 to 38.4 ps | r17 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 546.5, queue 542.5, scheduler 537.7, fabric 108.9 ps | r17 own check |
| SLVT share | 35% | 4.4% | r17 own check |
| utilization on a 5:1 strip | 52% | 51.6%, core 664.25 x 132.84 um, die 666.41 x 135.00 um (89,965 um2) | r17 own check |
| static IR drop per rail | 3% | 1.70% VDD, 1.58% VSS | r17 sign-off |
| power, workload activity | none | 162 mW | r17 sign-off, drop analysis |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136.000 Gb/s | bench `workload`, commit 1028cf3 |
| bench runs on the RTL | all twelve | 11 of 12 pass, `lengths` fails in its drain phase | `make function`, commit 1028cf3 |
| line and branch coverage | 90% | not run while `lengths` fails; 99.67% of lines and 99.32% of branches on a copy whose drain only prints its miss | `make function`, commit 1028cf3, and r20 |
| mutants caught | 26 of 30, 14 of 20 in control | not run while `lengths` fails; 27 of 30 and 17 of 20 on the same copy | `make function`, commit 1028cf3, and r20 |
| DRC, routing rules, LVS | no violation | pass on r16; router markers 0 on r17 | r16 sign-off, r17 flow |
| planned size | about 50,000 instances | 252,023 cells at `CLIENTS` = 20 (166,160 before the rings) | synthesis, see `runs/r02-clients.rst` and `runs/r18-egress-rings.rst` |

Layout figures marked "flow" come from the final stage's own timing session on its extracted parasitics, and the own checks (`checks/`) ran on the repaired database with the final SPEF and netlist.
SRAM paths and the SRAMs' power rest on typical-only views, so those figures are estimates.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function of every unit, clocks, resets, floorplan, budgets, scan |
| `doc/interface.rst` | ports, register map, interface timing and collision rules |
| `doc/design_review.rst` | the failing cases found in the plan and their fixes |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote on r17 |
| `tools/README.rst` | the tools, their versions and the step each one runs |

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
It runs, in order, `signoff run signoff/srs.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check.
Its last line counts the steps that passed and failed.
On a clean clone of commit 35e1e06 it took 58 minutes, 36 of them in the early run's constraint audits of the placed design, against the aim of 20.
