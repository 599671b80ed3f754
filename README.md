# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run «RUN», drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**.
The RTL, the testbench, the constraints and the flow from synthesis to GDS are complete at full size, and the current RTL (commit 68f1bf9) is routed as run «RUN» from commit «COMMIT» with no routing violation.

Since the last landing:

- The encapsulator got a region of its own beside its pins, its memories face it, and the egress and ingress pins lie over their units in bus order. After global routing its timing went from -353.6 ps (r18) to +18.7 ps, and the current RTL routes clean (`runs/r22-encapsulator-region.rst`).
- A waiting packet's length word carries the next packet's length, so a long backlog drains at one 64-byte packet every 5.0 line cycles instead of 7.8 (`runs/r20-length-drain.rst`).
- The encapsulator serves its fetches by deadline, and `calendar` runs seeds 2, 3, 5 and 8 and passes; 44 of 48 seeds probed pass, against 14 before (`runs/r21-fetch-deadline.rst`).
- Four clock tree structures were compared stage by stage (`runs/r23-insertion-delay.rst`); the tree hub stands in the middle of the divided registers, clock gates are copied for every 32 registers, and the tree aims at 40 ps of slew.
- The repair round in shift pads the register bridge's captures by the 12 ps by which the sign-off read their hold worse than the flow.
- Hand-off views at three corners that are read back by `make srs-views`, and a crossing skew report at both corners (`doc/integration.rst`).
- The landing checks run the function checks beside the flow, and the placed-design checks beside one another.

Open:

«OPEN»

Every open item stands in `signoff/pending` with its figure and the run behind it.

## Targets

«TARGETS»

Layout figures marked "flow" come from the final stage's own timing session on its extracted parasitics, and the own checks (`checks/`) ran on the repaired database with the final SPEF and netlist.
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
On a clean clone of commit 35e1e06, with the steps one after another, it took 58 minutes, 36 of them in the early run's constraint audits of the placed design, against the aim of 20.
The function checks now run beside the flow, and the equivalence proof, the early run and the floorplan check beside one another after it, so the early run's audits set the time; the landing checks have not been timed since.
The audits time every endpoint of the placed design in each mode and corner, and no setting of the early run shortens them without leaving a check out.
