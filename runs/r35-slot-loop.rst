r35: a shorter slot loop, and calendar seeds 1 to 96
====================================================

The ``lengths`` run fails in its last phase: a backlog of 64-byte packets drains at one packet every 5.019 line cycles against the 4.5 of the line rate (design review DR-30).
This run measured the life of one next-packet slot, tried to shorten it, and probed the ``calendar`` test on seeds it had never run.
Each simulation was a Verilator build of the testbench with the bench's options and ``+period_ns=0.941176``; a monitor of the slot counts was added for the trace and not kept.

The slot loop
-------------

A slot is taken when its frame starts, and the scheduler may grant into it again once it has seen the take.
Traced on client 0 of tributary 0 in the drain, with t the line cycle in which the output pipeline's second stage decides the take and P the line cycle whose end is the scheduler edge that captures it:

=============================================== ============ ==============
step                                            RTL as is    both changes
=============================================== ============ ==============
``slot_taken`` changes                          t+2          t+1
scheduler captures it (end of)                  P = t+2..t+5 P = t+1..t+4
grant registers written (end of)                P+4          P+4
encapsulator sees the grant                     P+6          P+5
slot written (end of)                           P+7          P+5
length word and first data word picked          P+9          P+7
first data word back (read channels 0/1, 2/3)   P+16 / P+17  P+14 / P+15
earliest take of the next packet in that slot   P+17 / P+18  P+15 / P+16
one turn of the loop                            19 to 23     16 to 20
=============================================== ============ ==============

Four 64-byte frames take 18 line cycles, so each slot must turn in 18 cycles or less.
Two changes were made on a branch: the grant is written into its slot at the first line edge after the grant toggle (66 fewer flip-flops), and the take is reported from the second stage, still held at the scheduler's capture phase.
Together they brought the drain from 5.019 to 4.981 line cycles a packet: the slots whose first data word comes from read channels 2 and 3 still turn in 19 or 20 cycles in one of their two phases, and a pick any earlier waits for the same queue edge.
A third change, starting a frame on a first data word that arrives in the take's own cycle, reached 4.500 with all twelve runs passing, but left a packet's later words a cycle less, and calendar seed 33 then underran at 3,231 ns.

Calendar seeds
--------------

Each seed ran ``+test=calendar +seed=N`` alone, so each ran its own seed's phases only:

======================== =========== ============ ================
RTL                      seeds 1-48  seeds 49-96  failing, of 96
======================== =========== ============ ================
commit 68f1bf9 (as is)   4           15           19
both slot changes        9           14           23
all three changes        13          16           29
======================== =========== ============ ================

On the RTL as is, seeds 9, 31, 33, 48, 53, 54, 55, 57, 59, 60, 61, 62, 66, 74, 84, 87, 89, 94 and 95 underrun an egress ring.
Nine of them (31, 48, 55, 60, 66, 74, 87, 94, 95) underrun tributary 5 at about 3,110 ns, where it alone is requested in every line cycle after its queue filled; the rest underrun other tributaries in the random phase.
r21 had probed seeds 1 to 48 only, and seeds 49 to 96 fail nearly four times as often.

Outcome
-------

Neither slot change was taken: together they leave the drain short of the line rate and make four more of the 96 calendar seeds fail.
They were synthesized but not placed; synthesis on 4 threads read the worst slack with ideal clocks at -363.8 ps against -240.0 ps on the RTL as is, in the queue manager's admit logic, which they do not touch, and why was not analysed.
The 19 failing seeds now follow seeds 2, 3 and 5 in the configured ``calendar`` run, which stops at seed 9, so that the bench shows the miss until it passes.
A head register holding only the length of each tributary's next packet (about 240 flip-flops) would free the head slot at the previous take, and is the next step for DR-30; the fetch margins of DR-47 come first for the calendar seeds.
