Design review
=============

The plan went through two reviews before the RTL and a third after the egress changes of the bench findings, each working only from the requirements and the plan, by concrete cases worked through it.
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
     - Length queue per client and next-packet slots per egress tributary, sized again by DR-22 and DR-23.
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
     - Consecutive queues start in different banks, at most 12 fetches wait for a bank, and each channel's read queue holds 12 reads. Each tributary's ring holds 12 words (DR-21).
     - ``review`` (case 1), underrun assertion in the encapsulator
   * - DR-16
     - A length queue holds P1 and P2 when P3 commits, and P4 commits while P3's length is still being read. P4's length enters ahead of P3's, and P3 is sent with P4's length.
     - serious
     - A length enters at tail commit only when no earlier packet of the client is waiting for its length. Otherwise lengths are read from the queue in order.
     - ``review`` (case 2)
   * - DR-17
     - 64-byte packets on all tributaries in phase with equal regions put 32 writes on one bank in 32 line cycles, while reads hold it, so the write buffer needs about 64 words.
     - serious
     - The bank of word a of client c is (a + c) mod 8, so aligned queues start in different banks; each bank write queue holds eight words, and a packet whose word may find its bank's queue full is refused whole at that word and counted (specification, Queue manager).
     - ``review`` (case 3, also with the length words and with the data words of all queues lined up on one bank, where refused packets must be counted), ``workload`` (frames in phase), ``drops`` and ``alone`` (the write room case: paced random lengths with the tributaries in turn and a random calendar, where no packet may be refused)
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

Bench findings
--------------

The first full RTL failed three bench runs on cases that the reviews had not worked through.
Each row gives the case as the bench showed it, and the change made to the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - One tributary requested in every line cycle after a long pause. Its four prefetched words last four requests, and each refill takes about 12 line cycles from the read that frees its place to a usable word, so the frame underruns at the fifth request.
     - serious
     - A ring of 12 words per tributary in stream order, read out in stage 7 of the request pipeline, with the fetches of requested tributaries whose rings are less than two thirds full chosen first, then those of rings less than a third full, each class in turn.
     - ``calendar``, underrun assertion in the encapsulator
   * - DR-22
     - One client at three quarters of the line rate in 64-byte packets. The next packet's first word was fetched only once the frame before it had started, and from a frame start to that word took 20 to 22 line cycles against a frame of six, so the tributary sent one packet in 17 line cycles and the queue overflowed.
     - serious
     - Four next-packet slots per egress tributary, and each packet's words fetched as soon as the ring has room, so the next frame's words follow the frame in progress.
     - ``single``
   * - DR-23
     - The same client once its backlog passes its length queue. Lengths then come from length-word reads, one every eight line cycles because each gives the place of the next, the scheduler grants the client every other scheduler cycle, and the backlog never drains.
     - serious
     - Six entries per length queue, so that with the four slots a client's lengths come from its completions while it holds up to ten packets.
     - ``single``
   * - DR-24
     - An ingress map change in mid-traffic. A tributary's packet for its old client ends in the same ingress word as the length word of its next packet for the new client, and another tributary's word in the same queue cycle aims at the same bank, so three words reach one bank's write queue in one queue cycle.
     - serious
     - A packet that starts in the word where its tributary's previous packet ends is accepted only if both go to the same client, and is otherwise dropped and counted.
     - ``review`` (case 5) with seed 40, run outside the configured seeds

Third review
------------

The changed queue manager, scheduler and encapsulator sections were reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-25
     - One tributary requested in every line cycle with a 1,536-byte frame, taking the plan's text that a word frees its place when it is read out in stage 7. Each place is then busy for 14 cycles, and 12 places underrun.
     - none
     - The place is freed in stage 3, when the stream position takes the word, four cycles before it is read out. The text said otherwise and now gives the derivation from stage 3.
     - ``calendar``
   * - DR-26
     - 64-byte packets need a length word and four data words for each 4.5 words of line, 1.11 fetches a line cycle, read as more than the fetch lanes carry.
     - none
     - Two fetches leave in each line cycle, four in each queue cycle. The plan now states the rate.
     - ``workload``
   * - DR-27
     - One client at three quarters of the line rate after its egress was disabled for 120 line cycles. Its backlog passes the six lengths and four slots, its lengths then come from reads at one every eight line cycles, and arrivals at one every six keep the backlog from draining, so a quarter of its packets are dropped while the load lasts.
     - serious
     - A packet that completes while the previous packet of its client is still waiting writes its length into that packet's length word, so one read gives two lengths, and the next read is requested straight from the return. The lengths then keep up with the line rate. The slots of the two oldest packets not yet started are freed once those packets have been fetched whole, with their lengths kept in two head registers, so the four slots turn once every six packets and the backlog drains at the line rate (DR-30).
     - ``lengths`` (its last phase), 4.500 line cycles a packet against 4.5 (run r39)
   * - DR-28
     - A client is remapped while four of its packets sit in the old tributary's slots, and the mapper stops requesting the old tributary. The packets never leave, and the client is never granted again.
     - serious
     - The interface states that the old tributary must stay in the calendar until those packets have left.
     - ``review`` (case 4) with the old tributary requested again
   * - DR-29
     - The rings take 30,720 flip-flops, which the floorplan derived from an earlier netlist leaves out.
     - minor
     - The core is sized again from the netlist with the rings.
     - layout run r18

Fourth review
-------------

The specification's length queue section, with the linked length words, was reviewed against the requirements alone, without the RTL or the testbench.
The review found the arithmetic of the read loop correct, and the findings below concern what the derivation assumes and the cases that the section leaves out.
The findings from DR-31 on were then settled against the RTL, and the section now states what the RTL does in each case, with the RTL left as it was.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 20 22

   * - id
     - finding
     - severity
     - proposed fix
     - status
   * - DR-30
     - A tributary requested in every line cycle gets one 64-byte packet every six line cycles, against one every 4.5, because each of its four next-packet slots is held about 24 line cycles.
     - serious
     - Free a slot when the encapsulator takes its packet, or add slots.
     - closed: the slots of the two oldest packets not yet started are freed once those packets have been fetched whole, checked in every line cycle, and their lengths move to two head registers of each tributary, so six packets share a slot turn of 19 to 23 line cycles; ``lengths`` drains clients 3, 7 and 19 alone from each scheduler phase at 4.5 line cycles a packet, and ``single`` carries tributary 7 at the line rate both ways with no drop
   * - DR-31
     - The line rate of a drain needs a mean channel wait below 1.5 queue cycles and nearly every read linked, and neither is derived under full ingress and egress load.
     - serious
     - Bound the wait of a length read behind fetches and writes, and drain a backlog under full load in the bench.
     - open, a length read yields its channel to every fetch and has no bound of its own, and no bench run drains a backlog under full load
   * - DR-32
     - The section does not say that a link is made only after the second packet's last word has reached its bank, so the second packet might be granted and fetched while one of its words still waits in a bank write queue.
     - serious
     - State the order of the link against the tail commit, and test a second packet whose last word is held in a busy bank.
     - closed, specified
   * - DR-33
     - The pop of a length at a scheduler grant, and the scheduler's reads of ``length_count``, ``length_head`` and ``length_next``, are not tied to the clocking section's rules for events between the scheduler and queue clocks.
     - serious
     - State the queue edge at which a pop takes effect and when the three outputs may change.
     - closed, specified
   * - DR-34
     - The order of a commit and the return of the client's last waiting read in one queue cycle is not given, and one reading of the text enters a length twice or never.
     - serious
     - State the order and define waiting by one comparison, with a directed test.
     - closed, specified
   * - DR-35
     - The single request register has no rule for a direct request meeting the pick, for a read that waits for its channel, or for the clients that the pick may choose.
     - serious
     - State the priority, the channel wait and the pick's condition.
     - closed, specified
   * - DR-36
     - The order of a length read and a link write to one word is free, but not stated.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-37
     - The bound on a commit that waits behind its link is not given.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-38
     - The reuse argument needs the bank write queues to be first in, first out, which the section does not state.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-39
     - The depth at which a link is dropped is not given exactly.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-40
     - Whether a link keeps the tributary bits [20:16] is not stated.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-41
     - The bound of ten packets assumes four slots of the client's own, and slots are shared by the clients of one tributary.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-42
     - The reset state of the length queue and the links is not given.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-43
     - A region write during a drain is not covered.
     - minor
     - State it in the section, with a directed test where the order matters.
     - open, the count of waiting packets is not cleared when a queue empties, so recovery after such a write is unproven
   * - DR-44
     - The drain rule cannot be checked at the ports.
     - minor
     - State it in the section, with a directed test where the order matters.
     - closed, specified
   * - DR-45, DR-46
     - Editorial: the start threshold of four is given after the wrap argument instead of with its reason (two lengths into six entries), and run history stands in the specification.
     - editorial
     - Reword, and keep figures of runs in the run records.
     - closed, reworded

Calendar seeds
--------------

Further seeds of the ``calendar`` run showed a case that the fetch classes of DR-21 did not cover.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-47
     - One tributary requested in every line cycle from a ring that holds 8 of its 12 words, while other rings are less than a third full. The ring is outside the first class, so its refills wait behind the other rings' fetches, which also fill the read channels, and a refill that must return within k + 5 cycles of its choice comes late.
     - serious
     - Fetches are served earliest deadline first, with the requests in stages 1 and 2 counted, and one tributary can take both fetches in every cycle. Each read channel starts the oldest read of a tributary with a request in stages 1 to 3 ahead of all others, with the set looked up in every queue cycle, so a refill no longer waits behind fetches for rings that no request drains. A frame whose second data word was fetched for an idle ring waits until that word is held, and tributaries without a request fetch only while fewer than nine fetches wait, which keeps three places for refills.
     - ``calendar``, which runs seeds 2, 3 and 5 after its own, the 19 seeds of 1 to 96 that underran before, seeds 230, 314, 345 and 376, and ``switch_calendar`` at seed 5; ``alone`` runs ``switch_calendar`` at 32 clients (seed 31). Reads of urgent tributaries take their bank ahead of the write queues, a ring whose requests have ended counts as idle, a frame starts only on a settled ring (8 words allocated for 6 line cycles, or every word granted), and a ring with a frame in progress fetches beyond the idle limit (r54)
   * - DR-48
     - A calendar that requests one tributary alone for 1 to 60 line cycles and then another, with every client kept backlogged by packets of 64 to 259 bytes. A ring counts as settled once it has held 8 words for 6 line cycles, but a word fetched for it before its requests began is not urgent: it waits in its read channel behind the urgent reads of other tributaries and in every queue cycle in which its bank's write queue takes the bank, and turns urgent only one or two line cycles after the tributary's first request reaches stage 1. The frame starts on the settled ring and its third word comes a cycle after stage 6 needs it.
     - serious
     - A ring entry's urgent note lasts only while its tributary keeps a request in stages 1 to 3, and a frame starts only while none of the first 6 words from the read index waits on a fetch without the note. A word fetched while a tributary with a frame in progress has no request in stages 1 to 3 still has no bound of its own on its return; this case is open.
     - ``calendar``: ``switch_short_frames`` runs the ``switch_calendar`` traffic with packets of 64 to 259 bytes at seeds 7 and 19, which underran tributaries 12 and 15 before the fix

Write queue takes
-----------------

Packets that fit their queues were refused at a word in traffic of random lengths with the tributaries in turn, where reads of requested tributaries held a bank while the ingress brought it words (DR-49).
The change that followed, write queues of three words or more taking the bank from those reads in every other queue cycle, was then reviewed from the requirements and the changed specification alone (DR-50 to DR-53).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-49
     - 20 clients, paced streams of 64 to 200 bytes, the ingress at one word a line cycle with the tributaries in turn, a random tributary requested in every line cycle. Neighbouring clients' tails meet in one bank, reads of requested tributaries take it in three of seven queue cycles, and the admission's bound of its write queue reaches seven for a word of the second ingress word of a queue cycle, which refuses an open packet that fits its queue.
     - serious
     - A write queue that was left unwritten in a queue cycle and holds three words or more takes its bank from the urgent reads as well in the next queue cycle. Seeds that still refuse are listed as misses.
     - ``drops`` (the write room case at seeds 3, 391, 1035 and 1061); seeds 1295 and 1435 of the ``room`` run still refuse (``make bench-misses``)
   * - DR-50
     - A ring that holds 8 words when its tributary starts to be requested in every line cycle has k = 5, so its first refills must start at once. Another tributary's urgent read leaves a write queue of three words unwritten in one queue cycle, the queue takes the bank in the next, and the refill for that bank starts a queue cycle late and returns 11 line cycles after its pick against the 10 that k = 5 allows.
     - serious
     - None in this RTL. The specification states the case (Encapsulator). Settling rings at 10 words would give k = 7 and cover one take.
     - open; ``switch_short`` showed no underrun at seeds 1 to 400, at 20 and at 32 clients
   * - DR-51
     - A read that holds up a write of its own place is started first, so a write queue of three words can stay unwritten in two queue cycles in a row, and with both banks of a channel holding such reads a refill of a requested ring waits three queue cycles.
     - serious
     - The specification now counts these reads in the urgent set's bound and states the exception to "written at least every other queue cycle". Releasing a word's space when its read starts would remove these reads, and is not done.
     - open
   * - DR-52
     - Two words a queue cycle into one bank for five queue cycles, with urgent reads in two of them, bring the admission's bound to seven although the queue would peak at eight words. The bound takes no credit for the write that the takes guarantee before the push.
     - serious
     - None: a read of the head's place can hold that write up (DR-51), so the credit is not safe. The specification and the interface say that packets of random lengths can still be refused at a word.
     - ``make bench-misses`` (20 clients) and ``make bench-clients-misses`` (a backlogged case at 32 clients)
   * - DR-53
     - Editorial: the edge at which three words are counted, a length read said to take its bank ahead of a write queue, the mean length-read wait named w like the new term, and the slot turn's spare with one take.
     - editorial
     - Reworded: the count is taken at the edge that ends the unwritten cycle, a length read waits for a write queue like any other read, the length-read wait is v, and the turn keeps 2 line cycles with one take.
     - closed, reworded
