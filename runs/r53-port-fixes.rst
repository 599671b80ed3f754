r52 and r53: six faults at the ports, and the layout of the mended RTL
======================================================================

Both layouts were built by ``make srs-final`` from an empty build folder on 7 threads.
r52 is the RTL with the AHB slave and register bridge mended (commit 3f711f6), laid out to try the flow on this machine and to read the sign-off's timing before the larger changes came in.
r53 is the RTL with all six faults mended (commit 233351b and the flow of commit 17d7e5e).

The faults
----------

Each fault was found at the ports, and each has a bench case that fails on the RTL of commit 9721da8 and passes on the mended RTL.

====================================== ============================================================ ===============================================
fault                                  cause and mend                                               bench case, and what the old RTL gave
====================================== ============================================================ ===============================================
one client alone below the line rate   a slot was freed ahead only at a frame start, and only when  ``lengths`` drains clients 3, 7 and 19 (9 of 12
                                       its packet had been fetched whole by then; the two oldest    drains at 4.983 line cycles a frame); ``single``
                                       waiting packets now free their slots once fetched whole, in  carries tributary 7 at the line rate both ways
                                       any line cycle, and the scheduler writes every cost in       for 40,000 line cycles (879 of 8,889 dropped)
                                       reset, so that the first decision after reset can grant
two refusals of one client in one      one drop vector for both ingress words of a queue cycle,     ``drops``: 2,000 refused 8-byte packets, one a
queue cycle counted once               sampled once; now one vector per word, the second counted    line cycle (1,001 counted), then alternating
                                       in the second line cycle                                     reasons (1,750 of 2,996)
underrun inside a frame (DR-47)        a bank write queue of three or more words took its bank in   ``calendar`` gains seeds 230 and 345 (underrun
                                       every queue cycle, so a read under a request could wait      on tributary 5 at seed 230)
                                       without bound; such a queue now takes the bank only in a
                                       queue cycle after one in which it wrote nothing
AHB slave took a transfer at the       it took every transfer seen at an edge in reset; it now      ``resets``: two reads back to back with the
first edge of a fabric reset           takes one only when the reset was in force at the edge       fabric reset between them (hreadyout 0 after
                                       before                                                       three edges in reset)
a read that completes as the line      the line half cleared the held read data and error with the  ``resets``: 36 reads with the line domain
domain enters reset returned 0 OKAY    acknowledge; they are now kept through the line reset        entering reset 13 to 16 line cycles after the
                                                                                                    address phase (11 OKAY reads of 00000000)
bank write queue overflow              the words of packets already open, lined up on one bank,     ``review`` case 3 gains the aligned length
                                       arrive two a queue cycle however new packets are refused;    words of the filed case and aligned long packets
                                       each queue now holds what all clients can line up on one     (bank 0's write queue overflowed in both)
                                       bank against the alternating writes, 20 words at 20
                                       clients (6 before), and the write-queue refusal is gone
====================================== ============================================================ ===============================================

The bench, coverage and mutants passed on commit 233351b (``make function``): 12 of 12 runs, 27 of 30 mutants and 18 of 20 in control caught, the five survivors of r42.
``make bench-clients`` builds the bench on a copy of the RTL with 32 clients and runs the drains and the line-rate case there.
Of the ``calendar`` seeds 1 to 384, each run alone, 4 underran before (230, 314, 345 and 376) and 2 after (314 and 376).
A write held up by a read of its own place, which the read channel now starts first, occurs in no bench run.

The deeper write queues cost 25,853 cells at synthesis (112 more entries of 145 bits), which takes the die from 131,403 um2 to 148,096 um2, over the goal of 132,000 um2.
Refusing an admitted packet when one of its words finds its write queue full would cost no area, but needs the packet's reservation taken back, and was not tried.
Keeping the old rule, under which writes take the bank from every read, would need 14 words a queue and leave the read wait of DR-47 unbounded.

r52
---

The scan order stage stopped on r52 at first: the repair after the tree had put the clock inverter CKINVDC into the repair tree of one scan hop (into ``u_encapsulator/u_store/g_trib[13].g_entry[3].word[42]``, 13 inverters deep), which the stage took for a logic cell.
It now treats CKINVDC as an inverter (commit 3f711f6).

r52 routed with no violation and ended at +6.13 ps of setup and +18.69 ps of hold on the flow's extraction.
Its own checks passed skew (69.4 ps on the line tree at the slow corner) and failed insertion delay (586.0, 559.6 and 535.6 ps).
Its sign-off timing sessions all ended (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3``); the run was stopped during the audits of the clocks, sdc, constrained and exceptions groups, so those gave no verdict:

====== ======== ============= =============
mode   corner   setup         hold
====== ======== ============= =============
func   SS       +33.0 ps      +18.8 ps
func   TT       +236.7 ps     +10.3 ps
func   FF       +293.7 ps     +4.2 ps
shift  SS       +5,657.5 ps   +18.1 ps
shift  TT       +5,973.3 ps   +10.3 ps
shift  FF                     **-1.4 ps**
====== ======== ============= =============

::

  OPEN  slack        47 of 48 items passed, 4338 s
          fail hold/shift/FF: -0.00139 ns (at least 0), ing_data[16] to u_delineator/in_data_q[16]$_DFF_P_/D;
          16 of 151329 endpoints miss, by 0.006474 ns in all

The register bridge, padded since commit 728935a, met hold there.
The misses are the delineator's captures of ``ing_data``, which the repair in shift at the fast corner had left at its margin of 5 ps, so they are now padded by 5 ps more and kept through the last round (commit 17d7e5e).

r53
---

Synthesis gave 292,349 cells, 90,909 of them registers (r52: 266,025 and 74,291).
The floorplan sized the core at 857.30 x 171.45 um (die 858.38 x 172.53 um, 148,096 um2).
Global route read -68.98 ps before its repair and +6.51 ps after, detailed routing ended with no violation, and the final stage read +7.81 ps of setup and +22.48 ps of hold on the flow's extraction.

=============================== ====== ==========================================================================
own check on r53                result figures
=============================== ====== ==========================================================================
utilization                     PASS   51.2%
SLVT share                      PASS   7.6%
skew, slow corner, both modes   FAIL   line 65.4 ps, queue **87.7**, scheduler 47.7, fabric 1.6 (limit 80)
skew, fast corner, both modes   PASS   line 59.9 ps, queue 51.8, scheduler 23.3, fabric 1.7
crossing pairs, both modes      PASS   -34.2 to +37.2 ps
insertion delay                 FAIL   line 601.6, queue 606.3, scheduler 550.3, fabric 94.7 ps; clk_scan 617.9
scan shift                      PASS   8 chains, no mismatch
four-state reset                PASS
divider phase                   PASS   142 edges on the RTL and on the final netlist
=============================== ====== ==========================================================================

The queue tree's latest register is a bank write queue entry (``u_queue_manager/u_write/g_bank[2].u_fifo/g_entry[5].row[0]``, 606.3 ps) behind its entry's clock gate and a leaf buffer, and its earliest clock pin a bank's (518.5 ps).
On r52, with write queues of six words, the queue tree spread 52.2 ps.

Sign-off of r53
---------------

The sign-off ran on r53 in pieces, each with its own ``--out``:

====================================================================== ===============================================================
piece                                                                  result
====================================================================== ===============================================================
``--only size,structure,equiv,rtl,crossings -j 2``                     size OPEN (290,850 cells, buffers and ties aside, against 75,000),
                                                                       structure 7 of 7, equiv 6 of 6, crossings 7 of 7; the rtl group
                                                                       gave no verdict (the piece was killed, below)
``--only drc,lvs -j 1``                                                LVS 7 of 7; DRC stopped by hand to free memory
``--only placement,macros,grid,routing,antenna,power,ir,goals -j 2``   placement 4 of 4, antenna N/A (the kit has no antenna rules);
                                                                       the rest gave no verdict (killed)
``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,   the six sessions wrote their reports; every group ended in an
exceptions -j 4``                                                      error, since one session was killed after its reports
====================================================================== ===============================================================

Four sign-off pieces, the own checks and a landing check on a clean clone ran side by side at first, and the kernel's out-of-memory killer stopped three processes between 05:56 and 06:04 UTC: the logic piece's parent (16 GB), a timing session of 12 GB and the first layout piece's parent (9.5 GB).
The timing piece then went on with its other sessions and ended after 5,442 s with ``openroad exited with -9`` for every group.
The worst slack of each session, read from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of that piece:

====== ======== ============= =============
mode   corner   setup         hold
====== ======== ============= =============
func   SS       +12.6 ps      +22.5 ps
func   TT       +220.8 ps     +11.7 ps
func   FF       +274.7 ps     +7.0 ps
shift  SS       +5,512.4 ps   +22.5 ps
shift  TT       +5,880.7 ps   +11.7 ps
shift  FF       +6,059.5 ps   +7.0 ps
====== ======== ============= =============

Hold in shift at the fast corner, which r52 missed by 1.4 ps at the delineator's captures, is met by 7.0 ps.

A second timing piece (``--only corners,parasitics,slack,electrical -j 3 --out build/signoff/r53-slack``) was started at 07:31 UTC, after the first layout piece, which was compiling the final netlist for the power group's simulation, had been stopped by hand to free memory.
It runs its sessions one after another, about 11 minutes each, had repeated the functional sessions at the slow and typical corners with the figures above, and had not ended at this landing.
Beside it, ``--only macros,grid,goals -j 1`` passed grid (7 of 7) and macros (11 of 11); goals gave no verdict, since a piece without the bench and placement groups measures neither of its figures.
The pending row for hold in shift at the fast corner is removed on the strength of the first piece's session reports above.
