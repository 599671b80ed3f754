r27: r26 rebuilt, its whole sign-off, and where the hold buffers and the hold gap come from
===========================================================================================

The machine that held r26 was replaced, and with it every build result.
r27 is the layout of commit d8cc1e0, whose flow inputs (RTL of commit 68f1bf9, constraints, flow and tool scripts) are those of r26's commit a46393c, built with ``make srs-final`` on 8 threads into an empty build folder.
It took 38 minutes from synthesis to GDS (09:33 to 10:11 UTC), and came out equal to r26 at every figure that was compared:

=============================== =============================== ===============================
figure                          r26                             r27
=============================== =============================== ===============================
global route, before repair     -21.4 ps setup                  -21.44 ps setup, +7.45 ps hold
global route, after repair      +17.5 ps setup, +13.6 ps hold   +17.50 ps, +13.63 ps, no overflow
hold buffers, pre-route rounds  not recorded                    16,799 (fast corner), 4,901 (shift)
hold buffers, shift repair      1,073                           1,025 + 48
final, flow's own timing        +2.5 ps setup, +16.6 ps hold    +2.45 ps, +16.55 ps, TNS 0
cell area (flow)                67,567 um2                      67,567 um2
own checks                      see the README                  the same figures to 0.1 ps and 0.1%
=============================== =============================== ===============================

Own checks on r27
-----------------

``make srs-own-checks`` on the repaired database with the final SPEF and netlist (7 passed, 3 failed)::

  utilization 52.2%, limit 52%                                    UTILIZATION FAIL
  SLVT cells 19848 of 321114, share 6.2%, limit 35%               SLVT SHARE PASS
  clock skew (func, slow corner): worst 78.3 ps, limit 80 ps      CLOCK SKEW PASS
  clock skew (shift, fast corner): worst 59.8 ps, limit 80 ps     CLOCK SKEW PASS
  clk_line: insertion 608.0 ps, limit 420 ps                      INSERTION DELAY FAIL (func and shift)
  chain 1: 13048 flops ... chain 7: 2678 flops, no mismatch       SCAN SHIFT PASS
                                                                  RESET X PASS

Landing checks, timed
---------------------

The steps of ``make ci`` ran on r27's commit in its build folder, beside the layout and sign-off runs, and were timed from their logs: the function checks 9 minutes (``signoff run --only lock,design,bench,coverage,mutants`` on 5 cores, PARTIAL with bench, coverage and mutants open), the flow through detailed placement 10 minutes, the early run 29 minutes (all but 70 s in its constraint audits), the equivalence proof of the placed netlist 3 minutes (EQUIVALENT), and the floorplan check under a minute (PASS).
With the function checks beside the flow, and the three placed-design checks beside one another, that gives about 40 minutes before the tools are installed, against the aim of 20; the early run's audits set it.
A clean clone was not timed.

Where the hold buffers come from
--------------------------------

r27 holds 24,260 hold buffers of 1,502 um2, 2.7% of the cell area and 1.2 points of utilization (counted from the final DEF by instance name and the cells' LEF sizes).
Most come from the hold round at the fast corner before routing (16,799 for 7,020 endpoints).
A probe of that round's input (the ``cts_repair`` database, fast corner, functional mode, placement estimates) sorted the endpoints under its margin of 2 ps by unit:

======================= ========= ========================
endpoints               count     deficit to 2 ps, summed
======================= ========= ========================
encapsulator registers  5,957     26,057 ps
queue manager registers 716       5,252 ps
delineator registers    138       494 ps
other registers         105       587 ps
32x46 memories          41        558 ps
256x128 banks           63        287 ps
======================= ========= ========================

So the encapsulator's registers, not the memories' 50 ps hold, take most of the hold buffers.
On the routed layout its 41,846 register clock pins arrive from 538.8 to 608.0 ps (mean 572.0 ps) at the slow corner, against means of 547 to 553 ps in the other units and a tree skew of 26.6 ps at ``cts_repair`` (run r23), so the routed tree spreads there, and the rings' register-to-register paths, which have little logic, need delay.
No change was tried in this run; a tree that keeps the encapsulator's spread near the estimate's would save much of the 1.2 points that separate the utilization from its limit.

The hold gap in shift
---------------------

On r17 and r22 the sign-off read hold in shift at the fast corner 12 to 18 ps worse than the flow's repair round, which pads the register bridge by 12 ps for it.
Three probes on r27 looked for the cause:

1. Cut resistances. The kit's technology LEF gives its cut layers no resistance, and the sign-off sets them (17.2 ohm a cut on V1 to V3 and so on) before it extracts.
   A flow variant, built as r28 from r27's routed database through the repair rounds, set them too, but r27's databases already carry them: the platform's setRC.tcl sets them on the technology (V1 read 17.2 ohm from r27's repaired database), and r28's SPEF held the same total resistance as r27's to 0.001%.
   The variant was taken back and r28 was discarded.
2. The session's own annotation. In a fresh session, the extractor's own annotation puts the latest line register at 205.7 ps instead of 420.6 ps with the SPEF read back, and reads a worst hold of -75.5 ps; the final stage and the own checks read the SPEF back for this reason, and the repair round's figures (worst +5.09 ps in shift at the fast corner, 4,120 endpoints under 10 ps) match the read-back view.
3. The timer. OpenROAD's timer, on r27's final DEF and SPEF with the shift constraints at the fast corner, read the 444 register endpoints that both list under 10 ps within -3.9 to +3.2 ps of the flow's timer (median -0.04 ps).
   The constraints were read before the SPEF there, so its port budgets differ from the sign-off's and its one miss (-1.8 ps at the register bridge's request synchronizer from ``scan_in[1]``) is not counted.

So neither the extraction rules nor the timer explains the gap on its own.

4. The names. Loaded as the sign-off loads it (its database from the DEF, its SPEF with the SPEF's divider, its copies of the sequential Liberty, OpenROAD's timer), r27 read a worst hold of -14.52 ps in shift at the fast corner, with 664 endpoints under 0 ps and 6,652 under 10 ps, where the flow's timer read +5.09 ps.
   Of the 664, 578 are captures in the encapsulator's store and 61 in the queue manager's write buffers and length queue, and they are launched by registers behind clock gate copies (for example ``g_trib[4].g_entry[3].word[0]`` behind ``g_trib[4].g_entry[3].u_gate/u_cell_copy_1``).
   Reading the SPEF gave warnings that an instance pin or net was not found, up to the timer's limit of 1,000 printed, and every one printed names a gate copy or its clock net: the flow named the 952 copies and their nets after the gate with the escapes of the name stripped, so that their names carried a bare ``/`` and ``[`` in the DEF, and the sign-off's timer could not match them in its own SPEF.
   Their wires then count as nothing there: the path above reaches the copy's output 7.4 ps after its input, and the launching register early.
   The sign-off's own timing of r27 in the functional mode at the fast corner shows the same paths (worst -14.5 ps, 10 listed, the same start and end points).

The flow now names the copies (and the two inverters that the clock tree stage adds at the bypass muxes) after the cell as the database holds it, escapes kept (commit 124f60f).
r29 is r27's placed database run again from the clock tree stage with that change.

Sign-off
--------

The whole run (``signoff run signoff/srs.toml -j 10 --record`` from r27's checkout, started at 10:12 UTC) ran its timing sessions one at a time, about 45 minutes each, and had not finished when this record was written at 14:10; it was stopped with the session, so it gave no verdict and wrote no ``runs/signoff.csv``.
The groups it finished, with the seconds from its start::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 151 s       synth_cells 262,923 (261,940 buffers and ties aside), 73,850 registers
  PASS  design       14 of 14 items passed, 156 s
  N/A   antenna      the kit has no antenna rules
  OPEN  bench        16 of 17 items passed, 262 s     lengths: drained at one packet every 5.019 line cycles
  OPEN  coverage     1 of 2 items passed, 270 s       cannot run while lengths fails
  PASS  structure    7 of 7 items passed, 357 s
  OPEN  mutants      0 of 1 items passed, 715 s       cannot run while lengths fails
  PASS  equiv        6 of 6 items passed, 1056 s
  PASS  crossings    7 of 7 items passed, 1612 s
  PASS  grid         7 of 7 items passed, 2794 s
  PASS  placement    4 of 4 items passed, 4177 s
  PASS  lvs          7 of 7 items passed, 4546 s      metal and vias traced to the cells' pins; no device extraction for asap7
  OPEN  gatesim      22 of 24 items passed, 4909 s    lengths fails on the synthesized and final netlists, from all four starts
  PASS  rtl          7 of 7 items passed, 5316 s      1,412 of 223,466 compare points by 20,000 random cycles
  PASS  drc          3 of 3 items passed, 6610 s      276 of 1,377 windows; 225,456 markers in 14 rules that stock blocks break too

Not finished: macros, routing, power, ir and the timing groups.
Of the timing sessions, four had ended, and their reports were read (``timing/MODE/CORNER/``)::

  func  FF   setup +315.9 ps   hold -14.5 ps (10 paths listed)   worst slew 244 ps against 320 ps
  func  TT   setup +217.9 ps   hold  -2.5 ps (5 paths listed)
  shift FF   setup +6197.8 ps  hold -14.5 ps (5 paths listed)
  shift SS   setup +5896.2 ps  hold  +8.3 ps               (ended at 14:33)

Every listed hold miss starts at a register behind a clock gate copy, for example (functional mode, fast corner)::

  Startpoint: u_encapsulator/u_store/g_trib[4].g_entry[3].word[0]$_DFF_P_
  Endpoint: u_encapsulator/u_store/g_trib[5].g_entry[3].word[8]$_DFF_P_
     3   2.1593  0.0042  0.0074  0.3055 ^ u_encapsulator/u_store/g_trib[4].g_entry[3].u_gate/u_cell_copy_1/GCLK (ICGx8DC_ASAP7_75t_SL)
                 0.0153  0.0013  0.3227 ^ u_encapsulator/u_store/g_trib[4].g_entry[3].word[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.0097  0.0000  0.3942 v u_encapsulator/u_store/g_trib[5].g_entry[3].word[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                 -0.0145   slack (VIOLATED)

The functional and typical sessions' facts list 2,220 of 323,935 loaded nets as unannotated, the nets that the gate copies drive or load.

r29, probed as the sign-off loads it
------------------------------------

r29 has had no sign-off run.
Its checkout ran ``signoff run --only parasitics,slack,clocks,electrical`` beside the whole run on r27; the layout export and the extraction ended (13:15 UTC), and the run was stopped in its first timing session at 13:40 so that the probes below could run in the memory left.
The probe of item 4 above, on r29's exported database and fast-corner SPEF from that run, read no warning on the SPEF and, in shift at the fast corner, a worst hold of -10.97 ps with 6 endpoints under 0 ps (against 664 on r27), all in the register bridge::

  -10.97  u_register_bridge/u_request_sync/stage1$_DFF_P_/SI      from scan_in[1]
   -1.86  u_register_bridge/line_address[2]$_SDFFE_PP0P_/D         from u_ahb_slave/bridge_address[2]
   -0.63, -0.13, -0.12, -0.06  line_address[9], [7], line_write, line_address[10], from the AHB slave's held request

The first is the port path into the first flop of chain 1, timed against the port budget that the constraints set from the mean clock arrival; the others are the register bridge's captures from the AHB slave that the shift round pads by 12 ps, which the sign-off's extraction here reads at least 12 ps worse than the flow's (the flow's own read-back timing of r27, the same layout, listed none of them under 10 ps).
In the functional mode at the fast corner the same probe read a worst hold of +1.69 ps on r29, with no endpoint under 0 ps (5,094 under 10 ps), against -14.5 ps in the sign-off's session on r27.
r30: the constraints read again on the routed wires
---------------------------------------------------

r30 is r29's routed database run again through the repair rounds with two changes (commit 473dd7d): each round reads the constraints again after extracting the routed wires and reading them back, so that the port budgets, which the constraints set from the mean clock arrival, follow the routed tree as they do in the sign-off, which reads its SPEF first; and the shift round pads the register bridge by 20 ps instead of 12.
The shift round then added 978 and 51 hold buffers (1,020 and 49 on r29), and the flow's final stage read +2.58 ps of setup and +16.55 ps of hold at the slow corner on 67,564 um2 of cells.
A probe that extracts r30's final DEF and times it in OpenROAD with the commands that the sign-off's run wrote for r27 and r29 (its cut resistances, its extraction, its copies of the sequential Liberty, the SPEF before the constraints) read a worst hold of +1.69 ps in shift at the fast corner, with no endpoint under 0 ps (5,095 under 10 ps); the register bridge's captures from the AHB slave read +4.2 ps or more, and the port path from ``scan_in[1]`` no longer appears under 10 ps.
r30 was not probed in the functional mode, and has no own checks and no sign-off run.

These are probes, not sign-off: the next session runs the whole sign-off on the flow of commit 473dd7d.
