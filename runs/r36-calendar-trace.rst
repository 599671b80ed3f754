r36: why the calendar seeds underrun
====================================

On the current RTL (commit 68f1bf9) the ``calendar`` test underruns an egress ring with 19 of seeds 1 to 96 (r35), and with 28 of seeds 97 to 192: 15 on tributary 5 in the step where it alone is requested in every line cycle, 5 more on tributary 5 later, and 8 on other tributaries in the random phase.
Each seed ran ``+test=calendar +seed=N +period_ns=0.941176`` alone, with only its own seed's phases, on a Verilator build of a copy of the testbench with a trace monitor added; the copy was not kept.

Seed 31, tributary 5 requested back to back
-------------------------------------------

================= ==================================================================================================
line cycle        event
================= ==================================================================================================
3284 to 3286      round robin without tributary 5; tributaries 0 to 2 fetch new packets into nearly empty rings
3287 (3,093 ns)   first request of tributary 5 reaches stage 1, its ring holds all 12 words (deadline 11, then 10, 9)
3289 to 3292      a frame starts at 3290; tributaries 1 and 2, requested within the last 7 cycles, have deadlines of 8 or less and take the fetch lanes, and 8 to 10 fetches wait
3293              tributary 5 is chosen for the first time, after 4 reads, with deadline 5
3294              refills of places 10 and 11 are issued into channels where fetches of tributaries 1 and 2 wait
3304              both return, 11 cycles after the choice against a budget of 5 + 5 - 1 = 9; the ring held 12, 6 (3298), 1 (3299) and 0 words (3304)
3305 (3,110 ns)   the stage 7 read finds its word missing
================= ==================================================================================================

Seed 9, tributary 9 in the random phase
---------------------------------------

Tributary 9 was not requested from cycle 4757 to 4764 and its ring held the first 4 of the 9 words of its next packet, but the fetch lanes went to tributaries 14, 10 and 17, and from 4762 the limit on fetches for rings without requests held it back.
Its burst of requests began at 4765 (deadline 3, chosen at once), and its frame started at 4767 with 4 of 9 words held.
The refills of places 6 to 10 were issued from 4767 to 4769, and one of them waited in channel 2 behind fetches of tributaries 10 and 11; places 7 and 8 had not returned by 4775, and the stage 7 read of place 7 found it missing at 4776 (4,495 ns).

Causes
------

* A read channel serves its fetches in arrival order, and the cap of 12 waiting fetches does not keep one channel from holding most of them. A refill with a near deadline waits behind fetches for rings that no request is draining, two line cycles for each read ahead of it, and a refill chosen with k words held must return within k + 5 cycles, less one for each frame start, which leaves room for about one read ahead on a free channel.
* The deadline counts words, not time. A ring that the calendar requested within the last 7 cycles counts as drained, so rings that have just stopped being requested, holding 0 or 1 words, outrank a ring that is requested in every cycle and holds 9.
* A frame starts once its first data word is held, while the packet's later words can still wait in a busy channel.

Changes tried
-------------

Seven changes to the encapsulator alone were built and run on seeds 1 to 96; none was committed, because each made some seed fail that passes on the RTL as is:

=================================================================== ================ ===========================================
change                                                              failing, of 96   failing that passed before
=================================================================== ================ ===========================================
none                                                                19               none
deadline of rings without requests + 12 instead of + 7, frame       24               4, 5, 7, 29, 37, 42, 46, 56, 64, 96
start with 2 words held
no recent-request window, + 12, 2 words held                        18               11, 25, 27, 29, 37, 42, 49, 56, 83, 85
no recent-request window, + 12, 1 word held                         31               not listed
2 words held only                                                   15               1, 7, 49, 64
4 words held only                                                   9                19, 71
no recent-request window, + 7, 4 words held                         6                17, 46, 51
no recent-request window, + 12, 4 words held                        2 (27, 31)       27; on seeds 97 to 192: 3 (100, 111, 191)
=================================================================== ================ ===========================================

With the last change, seed 27 still underruns: tributary 5 is chosen at its first read and refilled in every cycle, but channel 3 already holds 4 or 5 fetches of tributaries 12, 17, 18 and 19, which no request drains, and its refill waits about 10 line cycles.
The fetch order of the encapsulator alone therefore cannot close the miss.

Next step
---------

Each fetch carries a flag that its tributary has a request in stages 1 to 3, and each read channel serves flagged fetches first, for example from a second queue per channel (about 1,200 flip-flops, and a new signal from the encapsulator to the queue manager under the existing stability rule); together with the best encapsulator change above, a frame then starts only with its first four data words held, which every packet has.
Its effect on the ``lengths`` drain has not been measured.
