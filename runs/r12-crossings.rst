r12: balanced crossings, hold in every mode and corner, the fabric scan leg
============================================================================

These runs took the placed database of r11's netlist (156,458 cells after synthesis) through the back end again in scratch builds, one change at a time, while the sign-off run of r11 was going.
They were judged by the own checks and by fresh timing sessions on the final SPEF, not by a sign-off run.

Changes
-------

r11 showed the crossing skew off centre by different amounts in the two modes, and the line tree's hold-back overshot by half.
The shift legs reached the bypass muxes about 40 ps before the dividers, so two ``BUFx2`` cells now stand behind each delay cell (``SHIFT_DELAY_COUNT``), and the hold-back bias fell from 30 to 15 ps.
Hold repair may now use the kit's ``HB`` delay cells, which the dont-use list bars as weak cells in the other stages.
The repair on extracted wires runs at the fast corner first (``eco_fast``), because the margin of 2 ps that ``fast_hold`` keeps on placement estimates left misses of 10 ps after routing.

A fresh session in shift mode then found hold misses of up to 329 ps on some 60 paths from the AHB slave to the register bridge and to the AHB outputs.
In shift every register is clocked by ``clk_scan``, and the fabric tree reaches its registers at about 104 ps while the line tree reaches its own at about 500 ps, so the fabric-side registers launch 400 ps early.
The scan input of the fabric root mux now waits behind a chain of 14 ``BUFx2`` cells, which leaves the functional insertion of ``clk_fabric`` at about 100 ps and brings the fabric registers to 452 ps in shift.
The chain gains less at the fast corner than the trees do, so the remaining misses (-79 ps slow, -107 ps fast) are repaired as well: hold in shift at the fast corner after ``fast_hold`` (``shift_hold``, 2,270 hold cells on 64 endpoints), and on extracted wires in shift at both corners before the functional repairs (``eco_shift``, ``eco_shift_slow``).

Results
-------

Figures in ps, on the final SPEF: r12a has three buffers on each shift leg, r12b two and the ``HB`` cells and ``eco_fast``, r12c the fabric scan leg and the shift repairs as well.

============================= =============== ============== ============= ===================
figure                        r11             r12a           r12b          r12c
============================= =============== ============== ============= ===================
line to queue, functional     -64.5 to -24.4  -25.6 to 15.1  -12.8 to 43.0 -11.7 to 36.0
line to scheduler, functional -80.9 to -47.2  -24.1 to -2.5  -17.0 to -2.3 -17.2 to -0.6
queue to line, functional     28.8 to 52.7    -21.1 to 14.9  -19.3 to 5.9  -21.1 to 5.0
scheduler to line, functional 46.7 to 72.1    7.5 to 23.0    0.1 to 22.0   -0.1 to 23.5
line to queue, shift          -105.9 to -65.7 8.6 to 49.3    -2.2 to 53.7  -1.2 to 46.5
queue to line, shift          70.2 to 94.1    -55.3 to -19.3 -30.0 to -4.8 -31.6 to -5.5
scheduler to line, shift      87.6 to 113.0   -27.8 to -12.4 -10.5 to 11.4 -10.8 to 12.8
hold cells, fast corner       4,507           10,566         6,932 + 887   6,960 + 2,270 + 652
setup, slow                   92.4            103.7          95.5          58.1
hold, slow                    15.5            11.0           17.4          14.3
hold, fast                    -7.6            not timed      5.1           5.1
hold in shift, slow / fast    not timed       not timed      -329 / -262   8.4 / 5.1
utilization                   52.0%           52.5%          52.1%         52.3%
insertion clk_line            582.1           527.8          531.2         528.7
insertion clk_queue           546.3           539.3          549.0         542.6
clock pin slew, typical       not timed       not timed      50.3          49.9
============================= =============== ============== ============= ===================

In r12b every crossing of both modes lies within 54 ps, and the functional timing meets at both corners.
The within-tree skew of ``clk_line`` still reads about 360 ps, because the own check counts the two dividers, which are clocked at the hub by design.
Insertion misses 420 ps by 80 to 130 ps on every synchronous clock, and the utilization misses 52% by 0.1 point.

In r12c setup and hold are met in both modes at both corners, in fresh sessions on the final SPEF, and the clock pin slew at the typical corner is at most 49.9 ps.
The hold cells of the shift repairs cost 0.2 point of utilization.
r12c took 6 minutes from the placed database to the final DEF on 6 threads, and it has not been through a sign-off run.
