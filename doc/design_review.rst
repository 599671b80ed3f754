Design review
=============

The plan went through two reviews, each working only from the requirements and the plan, by concrete cases worked through it.
Each row below is one such case, with the change it caused and the bench run or layout run that must show the fix.
The second review's cases were found by reading alone, and each was then turned into a directed case of the ``review`` run.
The bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Packets of 64, 65 and more bytes on one tributary. The word that holds the 65th byte of A, B's headers and B's first bytes needs two queue words, and with one prefetched word the second is a read on demand, so the frame underruns.
     - serious
     - A slot counts as ready only once the first data word of its packet is held, and that word is stored apart from the words of the frame in progress.
     - ``lengths``, ``calendar``, underrun assertion in the encapsulator
   * - DR-2
     - A length word waits for a bank while later data words of the packet land and commit the tail, so a read returns a stale length and the queue is misframed.
     - serious
     - The tail commits only when every word of the packet is in its bank.
     - ``calendar`` (aligned queues) with the model's packet compare
   * - DR-3
     - A client with 8 rows and a slow egress tributary. Free space counted from the head at the grant lets an arrival overwrite words still to be sent.
     - serious
     - Free space counts from a release pointer that advances as words are read out.
     - ``drops``
   * - DR-4
     - One client alone at three quarters of the line rate needs a grant every six line cycles, while the grant and length-read loop takes eight.
     - serious
     - Two-entry length queue per client and two next-packet slots per egress tributary.
     - ``single``
   * - DR-5
     - A client pauses while its tributary's virtual time moves past half the tag range, and the sign compare then keeps its stale tag.
     - serious
     - Tag valid bit per client, cleared when its length queue empties or it is remapped, and tags twice as wide as the largest increment.
     - ``wfq``, ``remap``
   * - DR-6
     - A fabric reset alone after an odd number of accesses, or a line reset with a write in flight, makes the bridge act twice or answer ERROR for a write that was done.
     - serious
     - Four-phase level handshake in the register bridge.
     - ``resets``
   * - DR-7
     - At fewer than 32 clients the workload on all 32 tributaries discards words and misses the rate, and requests at high IDs got no answer.
     - serious
     - The workload runs on tributaries 0 to CLIENTS - 1 at the full rate, and requests at high IDs get idle frames at the fixed latency.
     - ``workload``
   * - DR-8
     - 32 even regions of 8 rows carry at most 1,008 bytes, yet 1,536 bytes were accepted.
     - serious
     - A region of r rows carries (8r - 1) x 16 bytes, and longer packets are dropped and counted.
     - ``lengths``
   * - DR-9
     - In shift mode the bypass muxes lose the divider's clock-to-output delay, so crossing pairs balanced in func mode are about 85 ps apart.
     - serious
     - A delay cell matched to that clock-to-output sits in the shift leg of each bypass mux.
     - crossing skew script in both modes
   * - DR-10
     - Bypass muxes at the west end add about 380 um of divided clock route and push the queue clock's insertion past 420 ps.
     - serious
     - The bypass muxes sit beside the dividers at the bank row's centre, and only the two root muxes sit at the west end.
     - insertion delay script, floorplan check
   * - DR-11
     - The egress output budget seemed to leave out the launch clock latency.
     - none
     - Port budgets count from the mean clock arrival, and the port registers are held within 30 ps of that mean.
     - sign-off ``clocks`` and ``sdc`` checks
   * - DR-12
     - A weight of 0 gives a cost of 1/0.
     - minor
     - A weight of 0 means that the client is never scheduled.
     - ``wfq``
   * - DR-13
     - The dividers are held in reset, so the queue and scheduler domains' synchronous resets act only after release.
     - minor
     - Sequenced release: dividers first, then two edges of each divided clock in reset, line domain last.
     - ``resets``, reset assertions in the clock unit
   * - DR-14
     - A crossbar gathered at one point needs 1,215 of the 1,312 M6 tracks over the middle bank.
     - minor
     - Buses chained through the four channels, M6 over the banks at 70% at most.
     - global route congestion map

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - All tributaries inside long frames with their next words in one bank, requested once each and then sixteen again: sixteen reads queue behind one bank, which serves one every two line cycles, so a frame underruns with two prefetched words.
     - serious
     - The slots' first words are stored apart from the frame in progress, the frame in progress has a deeper prefetch, and consecutive queues start in different banks.
     - ``review`` (case 1), underrun assertion in the encapsulator
   * - DR-16
     - A length queue holds P1 and P2 when P3 commits, and P4 commits while P3's length is still being read. P4's length enters ahead of P3's, and P3 is sent with P4's length.
     - serious
     - A length enters at tail commit only when no earlier packet of the client is waiting for its length. Otherwise lengths are read from the queue in order.
     - ``review`` (case 2)
   * - DR-17
     - 64-byte packets on all tributaries in phase with equal regions put 32 writes on one bank in 32 line cycles, while reads hold it, so the write buffer needs about 64 words.
     - serious
     - The bank of word a of client c is (a + c) mod 8, so aligned queues start in different banks, and the write buffer is sized for the remaining alignment.
     - ``review`` (case 3), ``workload`` (frames in phase)
   * - DR-18
     - A client's first packets wait in the slots of a silent tributary when it is remapped. Packets granted on the new tributary are read, and the release pointer frees the old packets' words.
     - serious
     - After a remap the client is not granted again until every word of its packets granted to the old tributary has been fetched. Words are released strictly in queue order.
     - ``review`` (case 4)
   * - DR-19
     - Two ingress tributaries map to one client while software swaps them, and their packets interleave in one queue.
     - serious
     - A packet is dropped whole and counted when another tributary has a packet open in the same queue.
     - ``review`` (case 5), ``remap`` (ingress swap)
   * - DR-20
     - A fabric reset during a slow read lets the slave raise a new request before the old acknowledge arrives, and that acknowledge completes a write that was never done.
     - serious
     - After a fabric reset the slave holds new accesses in wait states until the bridge reports that the line half has finished the abandoned access.
     - ``review`` (case 6)
