# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r15, drawn by `make doc/layout.png` (`flow/picture.tcl`) with the supply mesh hidden: the banks stand in facing pairs at the centre of the strip, ingress on the north edge, egress on the south edge, and the AHB, clock, reset and test pins on the west end.

## Status

The design is **not signed off**.
The RTL, the testbench, the constraints and the flow from synthesis to GDS are complete at full size, and the RTL is frozen at the layout of r15: a later change to it needs a reason from a report, a review or a failing test.
A whole sign-off run (`signoff run signoff/srs.toml --record`) ran on the r15 layout for 4 hours and 44 minutes and was stopped before its verdict, with the clock, constraint, routing and record groups still unjudged; the groups that it judged and their figures are in `runs/r15-zero-delay-crossings.rst`, and every item that it failed stands in `signoff/pending` with its figure and cause.

Closed in r15: the gate-level simulation (every run that passes on the RTL now passes on the synthesized and the final netlist), utilization (51.5%), the within-domain skew, the unread-input list, and the DRC, LVS, equivalence, crossing, grid and placement checks of the sign-off.

Open:

- Three of twelve bench runs fail on the RTL: `calendar` and `single` for the encapsulator's storage (one tributary requested back to back, or one client at three quarters of the line rate, needs about 12 held words a tributary, or four next-packet slots, against the four words and two slots built), and case 1 of `review` because a queue-manager read channel of 8 overflows when every tributary's next word sits in one bank. The same three fail in gate-level simulation. Coverage and mutants cannot be measured until every run passes.
- Static IR drop reaches 14.7% on VDD and 15.0% on VSS at the supply pins of the 32x46 memories, against 3%.
- Slew exceeds 320 ps on 35 pins of the scan-enable tree at the slow corner, which both SDC files hold constant, so the flow's timer does not see it; `scan_in[0]` has no port buffer.
- In shift at the fast corner, hold misses by 2.0 ps on five scan-input endpoints and the reset removal check by 2.8 ps.
- Clock insertion delay misses 420 ps by 88 to 122 ps on the three synchronous clocks.
- The synthesized netlist has 166,160 cells against the sign-off bar of 150,000, from a plan of 50,000.

## Targets

Figures are from r15, built from commit 1149e98 with `make srs-final` on 8 threads; later commits change no input of that layout.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, all clocks | 0 ps | +26.8 ps (flow); sign-off +45.6 ps (line), queue +156.0, scheduler +521.9, fabric +562.5 ps | r15 |
| hold, functional, slow and fast | 0 ps | sign-off +18.9 ps slow, +2.5 ps fast | r15 sign-off |
| hold, shift, slow and fast | 0 ps | +8.6 ps slow; -2.0 ps fast on 5 scan-input endpoints, and -2.8 ps removal at the root reset synchronizer | r15 sign-off |
| slew, capacitance, fanout | library limits | 35 pins over 320 ps slew at the slow corner (worst 351 ps, scan-enable tree); `scan_in[0]` without a port buffer; capacitance met | r15 sign-off |
| skew within each domain | 80 ps | line 48.8, queue 38.9, scheduler 15.5, fabric 1.3 ps (dividers listed apart) | r15 own check |
| skew across crossing pairs, both modes | 80 ps | -33.0 to 34.9 ps | r15 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 541.9, queue 532.2, scheduler 508.2, fabric 90.8 ps | r15 own check |
| SLVT share | 35% | 2.3% | r15 own check |
| utilization on a 5:1 strip | 52% | 51.5%, core 661.50 x 132.30 um, die 663.66 x 134.46 um (89,236 um2) | r15 own check |
| static IR drop per rail | 3% | 14.7% VDD, 15.0% VSS, worst at the 32x46 memories; 98.4% of pins within 3% | r15 sign-off |
| power, workload activity | none | 162 mW | r15 sign-off |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136.000 Gb/s | bench `workload` on the RTL |
| DRC | no violation | pass (router: no marker) | r15 sign-off |
| planned size | about 50,000 instances | 166,160 cells at `CLIENTS` = 20 | r15 synthesis, see `runs/r02-clients.rst` |

Layout figures marked "flow" come from the final stage's own timing session on its extracted parasitics, and the own checks (`checks/`) ran on the repaired database with the final SPEF and netlist.
The bench figure is from `make bench` on the same commit.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function of every unit, clocks, resets, floorplan, budgets, scan |
| `doc/interface.rst` | ports, register map, interface timing and collision rules |
| `doc/design_review.rst` | the failing cases found in the plan and their fixes |
| `runs/` | the run table (`runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions and the step each one runs |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the sign-off command `signoff`, which the project needs and does not contain.
`build/` holds every result and can be a link to a larger disk.

| command | result |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the twelve testbench runs on the RTL, through `signoff run signoff/srs.toml --only lock,design,bench` |
| `make srs-synth` | the synthesized netlist in `build/srs/synth/` |
| `make srs-place` | the placed database with stitched scan chains in `build/srs/detail_place/` |
| `make srs-final` | the routed, filled layout, its DEF, netlist, SPEF and GDS in `build/srs/final/` |
| `make srs-views` | the hand-off views in `build/srs/views/`: abstract LEF, timing models at both corners, netlist, SPEF, GDS and both SDC files |
| `make srs-own-checks CHECK_DB=...` | utilization, SLVT share, clock skew, insertion delay, scan shift and four-state reset |
| `make ci` | the landing checks (below) |
| `make signoff` | the level rebuilt to GDS, the whole sign-off run, then the own checks |

The test command is `make ci`.
It runs, in order, `signoff run signoff/srs.toml --only lock,design,bench`, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check.
Its last line counts the steps that passed and failed.
