Design review
=============

The plan was reviewed twice by engineers who had no part in it and who were given only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show.
Each row below is one such case, with the change it caused and the bench run or layout run that must show the fix.
The bench runs are named by their ``+test`` argument.

First review
------------

===== ================================================================ ======== ================================================================ ==========================================
id    failing case                                                     severity fix                                                              covered by
===== ================================================================ ======== ================================================================ ==========================================
DR-1  Packets of 64, 65 and more bytes on one tributary. The word that  serious  A slot counts as ready only once the first data word of its      ``lengths``, ``calendar``, underrun
      holds the 65th byte of A, B's headers and B's first bytes needs            packet is held, and that word is stored apart from the words of  assertion in the encapsulator
      two queue words, and with one prefetched word the second is a              the frame in progress.
      read on demand, so the frame underruns.
DR-2  A length word waits for a bank while later data words of the      serious  The tail commits only when every word of the packet is in its   ``calendar`` (aligned queues) with the
      packet land and commit the tail, so a read returns a stale                 bank.                                                            model's packet compare
      length and the queue is misframed.
DR-3  A client with 8 rows and a slow egress tributary. Free space      serious  Free space counts from a release pointer that advances as words  ``drops``
      counted from the head at the grant lets an arrival overwrite               are read out.
      words still to be sent.
DR-4  One client alone at three quarters of the line rate needs a       serious  Two-entry length queue per client and two next-packet slots per  ``single``
      grant every six line cycles, while the grant and length-read               egress tributary.
      loop takes eight.
DR-5  A client pauses while its tributary's virtual time moves past     serious  Tag valid bit per client, cleared when its length queue empties  ``wfq``, ``remap``
      half the tag range, and the sign compare then keeps its stale              or it is remapped, and tags twice as wide as the largest
      tag.                                                                       increment.
DR-6  A fabric reset alone after an odd number of accesses, or a line   serious  Four-phase level handshake in the register bridge.              ``resets``
      reset with a write in flight, makes the bridge act twice or
      answer ERROR for a write that was done.
DR-7  At fewer than 32 clients the workload on all 32 tributaries       serious  The workload runs on tributaries 0 to CLIENTS - 1 at the full    ``workload``
      discards words and misses the rate, and requests at high IDs               rate, and requests at high IDs get idle frames at the fixed
      got no answer.                                                             latency.
DR-8  32 even regions of 8 rows carry at most 1,008 bytes, yet 1,536    serious  A region of r rows carries (8r - 1) x 16 bytes, and longer       ``lengths``
      bytes were accepted.                                                       packets are dropped and counted.
DR-9  In shift mode the bypass muxes lose the divider's clock-to-output serious  A delay cell matched to that clock-to-output sits in the shift   crossing skew script in both modes
      delay, so crossing pairs balanced in func mode are about 85 ps             leg of each bypass mux.
      apart.
DR-10 Bypass muxes at the west end add about 380 um of divided clock    serious  The bypass muxes sit beside the dividers at the bank row's       insertion delay script, floorplan check
      route and push the queue clock's insertion past 420 ps.                    centre, and only the two root muxes sit at the west end.
DR-11 The egress output budget seemed to leave out the launch clock     none     Port budgets count from the mean clock arrival, and the port     sign-off ``clocks`` and ``sdc`` checks
      latency.                                                                   registers are held within 30 ps of that mean.
DR-12 A weight of 0 gives a cost of 1/0.                                minor    A weight of 0 means that the client is never scheduled.          ``wfq``
DR-13 The dividers are held in reset, so the queue and scheduler        minor    Sequenced release: dividers first, then two edges of each        ``resets``, reset assertions in the
      domains' synchronous resets act only after release.                        divided clock in reset, line domain last.                        clock unit
DR-14 A crossbar gathered at one point needs 1,215 of the 1,312 M6      minor    Buses chained through the four channels, M6 over the banks at    global route congestion map
      tracks over the middle bank.                                               70% at most.
===== ================================================================ ======== ================================================================ ==========================================

Second review
-------------

===== ================================================================ ======== ================================================================ ==========================================
id    failing case                                                     severity fix                                                              covered by
===== ================================================================ ======== ================================================================ ==========================================
DR-15 All tributaries inside long frames with their next words in one  serious  The slots' first words are stored apart from the frame in        ``calendar`` (aligned queues), underrun
      bank, requested once each and then sixteen again: sixteen reads            progress, the frame in progress has a deeper prefetch, and       assertion in the encapsulator
      queue behind one bank, which serves one every two line cycles,             consecutive queues start in different banks.
      so a frame underruns with two prefetched words.
DR-16 A length queue holds P1 and P2 when P3 commits, and P4 commits    serious  A length enters at tail commit only when no earlier packet of    ``lengths`` (mixed lengths on one client)
      while P3's length is still being read. P4's length enters                  the client is waiting for its length. Otherwise lengths are read
      ahead of P3's, and P3 is sent with P4's length.                            from the queue in order.
DR-17 64-byte packets on all tributaries in phase with equal regions    serious  The bank of word a of client c is (a + c) mod 8, so aligned     ``workload`` (frames in phase)
      put 32 writes on one bank in 32 line cycles, while reads hold              queues start in different banks, and the write buffer is sized
      it, so the write buffer needs about 64 words.                              for the remaining alignment.
DR-18 A client's first packets wait in the slots of a silent tributary  serious  After a remap the client is not granted again until every word   ``remap``
      when it is remapped. Packets granted on the new tributary are              of its packets granted to the old tributary has been fetched.
      read, and the release pointer frees the old packets' words.                Words are released strictly in queue order.
DR-19 Two ingress tributaries map to one client while software swaps    serious  A packet is dropped whole and counted when another tributary     ``remap`` (ingress swap)
      them, and their packets interleave in one queue.                           has a packet open in the same queue.
DR-20 A fabric reset during a slow read lets the slave raise a new      serious  After a fabric reset the slave holds new accesses in wait states ``resets``
      request before the old acknowledge arrives, and that acknowledge           until the bridge reports that the line half has finished the
      completes a write that was never done.                                     abandoned access.
===== ================================================================ ======== ================================================================ ==========================================
