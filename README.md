# Salween-SRS

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It delineates the GFP-F frames of up to 20 ODUflex tributaries arriving one 128-bit word per line cycle at 1.0625 GHz, stores the client packets in 20 client queues held in eight 256x128 SRAM banks, schedules them by weighted fair queuing, and sends them again as GFP-F frames, one 128-bit word for each calendar request, 12 line cycles after the request.
An AHB-Lite slave holds the weights, queue regions, tributary maps and error counts.
The block is written in SystemVerilog and implemented flat in ASAP7 as one level, `srs`.

![routed layout](doc/layout.png)

The picture is the routed layout of run r53, drawn by `make doc/layout.png` with each cell coloured by its unit and the routing, the supply mesh and the fill left out.
From west to east: the AHB, clock, reset and test logic at the west end (brown and black), the delineator (orange) and extractor (yellow) under the ingress pins on the north edge, the queue manager (blue) around the eight banks in facing pairs and, with its bank write queues, over the stretch west of the bank row, the scheduler (pink) above the east end of the bank row, and the encapsulator (green) in its own region over the egress pins on the south edge, with its three 32x46 memories just east of the last bank; the macros are outlined in grey.

## Status

The design is **not signed off**, and release 1.0 has not been made.
The figures below come from run r53, the RTL of commit 233351b laid out by this commit's flow from an empty build folder on 7 threads, with its own checks and the sign-off groups that ended before this landing (`runs/r53-port-fixes.rst`).
The bench, coverage and mutant figures are from `make function` on commit 233351b, whose RTL and bench are those of this commit.

- r53 routes with no violation, and its final stage reads +7.81 ps of setup and +22.48 ps of hold in the functional mode at the slow corner on the flow's extraction.
- Its sign-off pieces: LVS (7 of 7), structure (7 of 7), equivalence (6 of 6), crossings (7 of 7), placement (4 of 4), grid (7 of 7) and macros (11 of 11) pass, and size is open on its pending row. The six timing sessions of the first timing piece wrote their reports, which meet setup and hold in both modes at every corner (below), but the piece gave no verdict, because the kernel's out-of-memory killer stopped one of its sessions after its reports while other pieces ran beside it; a second timing piece (corners, parasitics, slack, electrical), started alone, had repeated the functional sessions at the slow and typical corners with the same figures and had not ended at this landing.
- Its own checks pass utilization (51.2%), SLVT share, crossing skew, scan shift, four-state reset and divider phase, and fail skew within the queue domain at the slow corner and insertion delay.

Since the last landing:

- Six faults found at the ports are mended, each with a bench case that fails on the RTL before the mend: a client alone now leaves at the line rate of its tributary (the two oldest waiting packets of a tributary free their slots once fetched whole, and the scheduler writes every cost in reset); DROPS counts two refusals of one client in one queue cycle; a bank write queue of three or more words takes its bank only after a queue cycle in which it wrote nothing, so a read under a calendar request waits at most one queue cycle at a time for writes (DR-47); the AHB slave takes no transfer at the first edge of a fabric reset; a read that completes as the line domain enters reset returns its register; the bank write queues hold 20 words in place of 6, what the queues of all clients can line up on one bank, so none overflows.
- The deeper write queues add 25,853 cells at synthesis, and the die grows from 131,403 um2 (r46) to 148,096 um2, over the goal of 132,000 um2.
- The size target is the requirements' estimate of about 50,000 instances again, which the design misses.
- The delineator's captures of the ingress ports get 5 ps more hold in shift, since the sign-off of r52 read 16 of them up to 1.4 ps short at the fast corner; the scan order stage follows a scan hop through the clock inverter CKINVDC.
- `make bench-clients` runs the cases of one client alone on the bench built with 32 clients.

Open:

- Sign-off of r53: the timing groups (corners, parasitics, slack, electrical, clocks, sdc, constrained, exceptions), routing, power, IR drop, goals (which a piece without the bench and placement groups cannot judge), DRC, the RTL match and gate-level simulation had given no verdict at this landing; the six timing sessions' own reports meet setup and hold.
- Die area: 148,096 um2 against at most 132,000 um2, set by the bank write queues of 20 words (112 more entries of 145 bits); a refusal of an admitted packet whose word finds its write queue full would keep the queues at six words, and was not tried.
- Skew within the queue domain on r53: 87.7 ps at the slow corner against 80 ps, from a bank's clock pin at 518.5 ps to a bank write queue entry behind its clock gate at 606.3 ps (r52, with queues of six words: 52.2 ps).
- Insertion delay: 601.6, 606.3 and 550.3 ps on the line, queue and scheduler clocks of r53 against 420 ps, and 617.9 ps on `clk_scan`, after four tree structures were compared (r23).
- Size: the synthesized netlist has 290,850 cells, buffers and ties aside, against the requirements' estimate of about 50,000 instances (a bar of 75,000), because the encapsulator keeps its 240 prefetched words in flip-flops with their read and copy logic, about half of all cells, and the queue manager's write and read queues take most of the rest.
- Two seeds of the `calendar` test beyond the configured run still underrun (314 and 376 of seeds 1 to 384, DR-47), five surviving mutants have no catching test (r42), and review findings DR-31 and DR-43 stay open.
- Release 1.0: the items above are open.

Every check that misses its target stands in `signoff/pending` with its figure and the run behind it.

## Targets

"r53 sign-off" marks the sign-off groups and timing sessions that ended on r53, "r53 own check" the own checks on r53's repaired database with its final SPEF and netlist, and "flow" the final stage's own timing.

| target | limit | measured | run |
|---|---|---|---|
| setup, all clocks, every corner | 0 ps | functional +12.6, +220.8 and +274.7 ps at the slow, typical and fast corners; shift +5,512.4, +5,880.7 and +6,059.5 ps (the sessions' reports; the groups gave no verdict) | r53 sign-off |
| hold, both modes, every corner | 0 ps | functional +22.5, +11.7 and +7.0 ps at the slow, typical and fast corners; shift +22.5, +11.7 and +7.0 ps (the sessions' reports; r52: shift at the fast corner -1.4 ps) | r53 sign-off |
| skew within each domain | 80 ps | slow corner: line 65.4, queue **87.7** (miss), scheduler 47.7, fabric 1.6 ps; fast corner: 59.9, 51.8, 23.3, 1.7 ps; both modes alike | r53 own check |
| skew across crossing pairs, both modes | 80 ps | -34.2 to +37.2 ps over the register pairs of both modes and corners | r53 own check |
| insertion delay | 420 ps, 350 ps on `clk_fabric` | line 601.6, queue 606.3, scheduler 550.3, fabric 94.7 ps; `clk_scan` 617.9 ps (miss) | r53 own check |
| divider phase after reset and after shift | no mismatch | 142 edges on the RTL and on r53's final netlist, none | r53 own check |
| SLVT share | 35% | 7.6% | r53 own check |
| utilization on a 5:1 strip | 52% | 51.2%, core 857.30 x 171.45 um | r53 own check |
| die area | at most 132,000 um2 | **148,096 um2** (miss), die 858.38 x 172.53 um | r53 floorplan |
| static IR drop per rail | 3% | not run on r53 (1.47% on r46, an estimate) | r46 sign-off (ir) |
| power, workload activity | none | not run on r53 (183.6 mW on r46, an estimate) | r46 sign-off (power) |
| DRC, routing rules, LVS | no violation | router violations 0; LVS 7 of 7; DRC stopped by hand on r53 before it ended (passed on r30) | r53 sign-off (lvs) |
| scan shift through every chain | no mismatch | 8 chains, no mismatch | r53 own check |
| four-state reset | no unknown control | none in the RTL and the netlist | r53 own check |
| equivalence and RTL match of the final netlist | proved | equiv 6 of 6; the RTL match gave no verdict on r53 (its piece was killed for memory) | r53 sign-off |
| structure, crossings, placement, grid, macros | pass | 7 of 7, 7 of 7, 4 of 4, 7 of 7, 11 of 11 | r53 sign-off |
| gate-level simulation | every bench run, both netlists | not run on r53 (24 of 24 items on r41) | r41 sign-off |
| egress rate, 64-byte packets on every tributary | 136 Gb/s | 136 Gb/s | bench `workload`, commit 233351b |
| bench runs on the RTL | all twelve | 12 of 12 pass (17 of 17 items) | bench group, commit 233351b |
| line and branch coverage | 90% | 99.62% of the lines, 99.21% of the branches | coverage group, commit 233351b |
| mutants caught | 26 of 30, 14 of 20 in control | 90% of 30 and 90% of 20 in control (27 and 18) | mutants group, commit 233351b |
| planned size | about 50,000 instances (the requirements' estimate), bar 75,000 cells | **290,850 cells** (miss), buffers and ties aside, at `CLIENTS` = 20 | r53 sign-off (size) |

The own checks (`checks/`) ran on r53's repaired database with the final SPEF and netlist, and wrote the crossing skew of every register pair to `build/srs/checks/crossing_skew.rpt`.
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
On a clean clone of commit 58d082a, which differs from this commit in the README alone, `.ci/run` passed all five steps in 13.6 minutes, beside a sign-off piece of r53 on the same machine (on commit 1cc9924, with the same RTL, bench and flow, in 15.5 minutes).
The early run's audits, which time every endpoint of the placed design in each mode and corner, set that time, and no setting of the early run shortens them without leaving a check out.
