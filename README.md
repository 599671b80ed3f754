# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r14, drawn by `make doc/layout.png` (`flow/picture.tcl`) with the supply mesh hidden: the banks stand in facing pairs at the centre of the strip, ingress on the north edge, egress on the south edge, and the AHB, clock, reset and test pins on the west end.

## Status

The design is **not signed off**.
The RTL, the testbench, the constraints and the flow from synthesis to GDS are complete at full size, and routed layouts exist with setup and hold met in both modes at both corners (r12) and on the RTL as landed (r14, setup and slow-corner hold, no router marker).
Open items stand in `signoff/pending`, each with its figure and cause; the main ones are these.

- Three of twelve bench runs fail on the RTL: `calendar` and `single` because one first word and a ring of three prefetched words per tributary cannot feed one tributary requested back to back (or at three quarters of the line rate) against the queue memory's refill loop, and case 1 of `review` because a queue-manager read channel overflows when every tributary's next word sits in one bank.
- The zero-delay netlist simulation of the sign-off fails, because the divider flip-flops raise the divided clocks one step after `clk_line` in such a simulation. Power and static IR drop are therefore unmeasured.
- The synthesized netlist has 163,591 cells against the sign-off bar of 150,000, from a plan of 50,000.
- Clock insertion delay misses 420 ps by 75 to 110 ps on the three synchronous clocks, and utilization stands at 52.2% against 52%.
- No whole sign-off run has finished: the one started on r11 was stopped after 73 minutes with DRC and the slow functional corner still unread, and a run of the timing groups on r13 was stopped after three of its four sessions.
- At the slow corner 40 pins exceed the 320 ps slew limit by up to 33 ps.

Coverage and mutants cannot be measured until every bench run passes.
The RTL is not frozen.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, all clocks | 0 ps | +61.6 ps | r14, final stage's own session |
| hold, functional, slow and fast | 0 ps | +24.4 ps slow (r14); +14.3 and +5.1 ps (r12) | r14, r12 |
| hold, shift, slow and fast | 0 ps | +8.4 and +5.1 ps | r12 |
| setup uncertainty, hold uncertainty, port budgets | 3%, 10 ps, as specified | met in both modes | early sign-off in the landing checks |
| skew within each domain | 80 ps | line 344 (the two dividers counted), queue 35.8, scheduler 27.8, fabric 0.9 ps | r14 |
| skew across crossing pairs, both modes | 80 ps | -34.2 to 33.6 ps | r14 |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 524.5, queue 530.1, scheduler 496.6, fabric 86.2 ps | r14 |
| SLVT share | 35% | 3.2% | r14 |
| utilization on a 5:1 strip | 52% | 52.2%, core 653.45 x 130.68 um | r14 |
| static IR drop per rail | 3% | not measured (no power figure) | |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136.000 Gb/s | bench `workload` on the RTL |
| DRC (router's check) | no marker | none | r14 |
| planned size | about 50,000 instances | 163,591 cells at `CLIENTS` = 20 | r14 synthesis, see `runs/r02-clients.rst` |

Layout figures come from fresh timing sessions on each run's extracted parasitics and from the project's own checks (`checks/`).
A sign-off run of the timing groups on r13 (the same RTL, before the bank spacing) was stopped after three of its four sessions: setup +89.4 ps and hold +20.2 ps at the slow corner, hold +6.6 ps at the fast corner, hold +20.2 ps in shift at the slow corner, and 40 pins over the 320 ps slew limit at the slow corner (`runs/r13-head-layout.rst`).
r13 and r14 are on the RTL as landed, r14 with the floorplan as landed (`runs/r14-bank-gap.rst`); r11 and r12 are on the RTL before the last queue-manager and encapsulator fixes. The bench figures are from `make bench` on the same commit.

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
| `make srs-final` | the routed, filled layout, its DEF, netlist and GDS in `build/srs/final/` |
| `make srs-own-checks CHECK_DB=...` | utilization, SLVT share, clock skew, insertion delay, scan shift and four-state reset |
| `make ci` | the landing checks (below) |
| `make signoff` | the whole sign-off run |

The test command is `make ci`.
It runs, in order, `signoff run signoff/srs.toml --only lock,design,bench`, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check.
Its last line counts the steps that passed and failed.
