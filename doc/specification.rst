Salween-SRS specification
=========================

Salween-SRS is one slice of the GFP-F sub-rate packet switch of a packet-optical chip.
It takes GFP-F frames for up to 32 ODUflex tributaries from the ODU demapper, one 128-bit word per line cycle, stores the client packets in 32 client queues, and sends them again as GFP-F frames to the mapper, one 128-bit word for each calendar request.
The sustained rate is one word per line cycle in each direction (136 Gb/s at 1.0625 GHz) with 64-byte packets on every tributary.
The block is one flat level, ``srs``, with top module ``srs``.

The ports and registers, with the outcome of every collision that a user can cause, are given in the interface specification.
This document gives the function of each unit and the signals between units.

Sizing
------

``CLIENTS`` in ``srs_pkg`` sets the number of client queues, scheduler contexts and per-tributary contexts.
Tributaries and clients share that number, so tributary IDs 0 to ``CLIENTS`` - 1 are served.
IDs stay 5 bits wide at every value.
An ingress word with an ID at or above ``CLIENTS`` is discarded and counted, and a calendar request with such an ID is answered with idle frames at the fixed latency and counted.
The memories keep their sizes at every value.
``CLIENTS`` is 20, the smallest accepted value, because synthesis at every value from 20 to 32 stays far above the planned 50,000 cells.

The planned size is the requirements' estimate of about 50,000 instances, and the sign-off's size bar is 1.5 times that, 75,000 cells.
The design misses it by a factor of five, and the miss stands in the pending list.
Synthesis of the current RTL gives 270,856 cells (run r58, sign-off size group).
The encapsulator holds about half of them: its 20 rings of 12 words of 128 bits are 30,720 flip-flops, and the ring copy with its 20-to-1 read, the per-group fill copies and the output pipeline take most of the rest (131,619 of 252,023 cells at run r18).
The queue manager, with its 128-bit write queues, read queues and bank crossbar, takes most of the remainder (75,475 at run r18).

Frame format
------------

Byte 0 of a word is the first on the line and sits in bits [127:120].
Within a byte the most significant bit is sent first.

A GFP frame starts with a four-byte core header, the payload length indicator (PLI, two bytes) followed by its cHEC, the CRC-16 of the PLI.
The CRC-16 generator is x^16 + x^12 + x^5 + 1 with a zero preset, most significant bit first.
The core header is sent XORed with B6AB31E0.
An idle frame is a core header with PLI 0 and cHEC 0, so B6AB31E0 on the line.
PLI values 1 to 3 are control frames, which carry no packet and are skipped.

The payload area, PLI bytes long, follows the core header.
It starts with a four-byte type header, the type (two bytes) and its tHEC, the CRC-16 of the type.
The only type carried is 0001 (client data, no payload FCS, null extension, frame-mapped Ethernet).
The client packet, PLI - 4 bytes, fills the rest of the payload area.

The payload area, type header included, is scrambled by the self-synchronous x^43 + 1 scrambler.
A scrambled bit is the data bit XORed with the scrambled bit sent 43 bits earlier.
The scrambler state of a tributary is the last 43 scrambled payload bits of that tributary.
It is carried from one frame to the next, is not advanced by core headers or idle frames, and is zero after reset.

Clocks and phases
-----------------

``clk_line`` enters at its port and passes the root scan mux in ``srs_clock_reset``.
``clk_queue`` and ``clk_sched`` come from two divider flip-flops on ``clk_line`` and their bypass muxes.
Every rising edge of ``clk_queue`` and of ``clk_sched`` coincides with a rising edge of ``clk_line``, and every rising edge of ``clk_sched`` with one of ``clk_queue``.

Every path between the three synchronous clocks is timed as a single-cycle path at the tightest edge pair, which is one line period.
The design has no multicycle path.
Logic in a faster domain learns the phase of a slower clock from two line-domain signals of ``srs_clock_reset``:

=================== ============================================================================
signal              meaning
=================== ============================================================================
``queue_phase``     1 during the line cycle that starts at a rising edge of ``clk_queue``
``sched_phase``     number of line cycles since the last rising edge of ``clk_sched`` (0 to 3)
=================== ============================================================================

Events cross between domains in two forms.
From a slower to a faster domain an event toggles a register, and the receiver compares the register with its own copy.
From a faster to a slower domain the sender keeps a small count of events, and the receiver compares the count with the number it has used.
The queue manager's count of started fetches (``fetch_started``) is the one count that the line domain reads from a slower domain, and it is read directly, because every queue edge is also a line edge.
A multi-bit value that goes with an event is held stable from the toggle until the next event.
Every line-domain register that a queue or scheduler register reads changes only at a line edge on which that slower clock does not rise.
Such a capture then takes the same value whichever of the two edges of one instant comes first, which a zero-delay netlist simulation needs, since its divided clocks rise one step after ``clk_line``.
The queue manager's ingress lanes and data and the encapsulator's fetches and urgent set are written at the line edge between two queue edges, two line cycles at a time, the configuration words one line cycle after a decode at a queue edge, and the counts for the scheduler once in each of the three line cycles before a scheduler edge.

Resets
------

``rst_line_n`` resets the line, queue and scheduler domains and the dividers.
It is asserted asynchronously and released in sequence.
The dividers restart first, the queue and scheduler domains then see at least two of their own rising edges in reset, and the line domain is released last.
``rst_fabric_n`` resets the AHB slave and the fabric half of the register bridge.
Every flip-flop except those of the reset synchronizers has a synchronous reset, because the kit has no scan flip-flop with an asynchronous reset.
Large data arrays (queue words, prefetched words, remainders) are not reset, and their valid bits are.

Delineator
----------

``srs_delineator`` runs on ``clk_line``.
For each tributary it keeps the sync state, the byte offset of the next expected core header, the number of payload-area bytes still to come, and the last three bytes of the previous word.
A core header can start at any of the 16 byte offsets -3 to 12 of a word, so a header that straddles two words is checked when the second word arrives.

In hunt, the 16 candidate headers are checked and the first valid one, at the lowest offset, moves the tributary to presync with the next header expected PLI + 4 bytes later.
In presync, a valid header at the expected offset moves the tributary to sync.
In sync, a valid header is accepted.
In presync or sync, an invalid header returns the tributary to hunt, which starts with its next word.
The payload area of every frame whose header is accepted in presync or sync is delivered.
The payload area of the frame found in hunt is marked in ``out_payload`` without a start, so that it advances the descrambler and the first delivered frame is descrambled with the right state.
Frames with a PLI of 1 to 11 (control frames and packets shorter than eight bytes) get no start either, so a word never holds two starts and never gives more than three queue words.
Their payload still advances the descrambler.
A cHEC mismatch at an expected offset in presync or sync is counted against the tributary.
The chase of up to four headers within one word, for example through idle frames, closes in one line cycle.

Signals to the extractor, registered, one word per cycle:

================= ===== ===========================================================
signal            width meaning
================= ===== ===========================================================
``out_valid``     1     a word of tributary ``out_trib``
``out_trib``      5     ingress tributary
``out_data``      128   the word as received
``out_payload``   16    bit i: byte i belongs to the payload area of a frame found or delivered
``out_start``     16    bit i: byte i is the first payload-area byte of a frame (at most one bit)
``out_pli``       16    PLI of the frame whose payload area starts in this word
================= ===== ===========================================================

Bit i of the byte masks refers to byte i, that is ``out_data[127-8*i -: 8]``.
A frame whose payload area would start beyond the end of its header's word has its ``out_start`` bit in the next word of the tributary.

Extractor
---------

``srs_extractor`` runs on ``clk_line``.
It descrambles the payload-area bytes of each tributary, checks the type header, and turns each client packet into one length word followed by its data words.
A packet's first byte is byte 0 of its first data word, and the last data word is filled with zero bytes.
Bytes that do not fill a word wait in the tributary's remainder, held in three 32x46 two-port memories (138 bits for each tributary), read when a word of the tributary arrives and written back later.
A word of the same tributary in the following cycles takes the remainder from the pipeline.

A packet starts in the ingress word that completes its type header, and its client is the one that its tributary's ingress map entry names when that word is taken.
A tributary whose map entry is inactive delivers nothing.
A frame with a tHEC error or a type other than 0001 delivers no packet and is counted against the tributary, also while its map entry is inactive.

The length word holds the packet length in bits [10:0], saturated at 2047, and the ingress tributary in bits [20:16].
All other bits are zero.

Signals to the queue manager, up to three words per cycle in lanes 0 to 2, in order:

=================== ========= =====================================================
signal              width     meaning
=================== ========= =====================================================
``out_valid``       3         lane holds a word
``out_length``      3         the word is a length word, the start of a packet
``out_last``        3         the word is the last of its packet
``out_trib``        5         ingress tributary of all lanes
``out_client``      3 x 5     client of each lane's packet
``out_data``        3 x 128   the words
=================== ========= =====================================================

Queue manager
-------------

``srs_queue_manager`` runs on ``clk_queue``, with its interface registers on ``clk_line``.
The queue memory holds 2,048 words of 16 bytes in eight single-port 256x128 banks.

Each client owns a region of whole rows of eight words, from its base row to its last row.
Word address a (11 bits) of client c is stored in bank (a[2:0] + c[2:0]) mod 8 at row a[10:3].
Consecutive words of one queue visit all eight banks in turn, and the queues of clients with aligned traffic start in different banks.

A packet is stored as its length word followed by its data words, so a packet of L bytes takes 1 + ceil(L / 16) words.
A region of r rows carries packets of up to (8r - 1) x 16 bytes.
A packet is dropped whole, and counted against its client, when its length is below 64 bytes or above the smaller of 1,536 bytes and its region's limit, when it does not fit in the free space of its queue, when another tributary has a packet open in the same queue (a refused packet is not open), when it starts in the ingress word that ends its tributary's previous packet and that packet was accepted by another queue, when the completion queue is nearly full, when one of its words may find its bank's write queue full, or when a packet of its client was refused at a word earlier in the same queue cycle or in the queue cycle before (below).
The refusals of the two ingress words of a queue cycle leave the queue manager as one vector of clients each (``drop``), and those of open packets refused at a word as two more (``drop_late``); the register block counts the first vectors in the first line cycle of the queue cycle and the second in the second, up to two in one line cycle, so every refusal is counted.
The tail pointer is committed only when every word of the packet is in its bank.
Free space is counted from a release pointer that advances as words are read out.

Each client has a read pointer that starts at its region base and moves through its queue word by word, length words included.
The encapsulator fetches the next word of a client by naming it on one of two fetch lanes, with a tag of its own choice (``fetch_tag``).
The word comes back on one of two return lanes with the same tag (``word_tag``), client and tributary.
Returns can come in any order, also within one client, because each read channel chooses among its waiting reads.
A fetch takes its address when it is accepted, and the word's space is released then.
A fetch that cannot read its bank at once waits in the read queue of its channel, one queue of 12 reads for each pair of banks k and k + 4.
The queue is kept in age order, and the fetches that arrive in a queue cycle are younger than every waiting read.
In each queue cycle a channel starts a read that holds up a write of its own place (below) ahead of all others, then the oldest read whose tributary is in the urgent set (``urgent_tribs``), and otherwise its oldest read.
The set is looked up in every queue cycle, so a read that was queued for an idle ring overtakes the reads of idle rings once its tributary is requested.
A read whose bank is taken by a write waits, and reads of the other bank of the channel can pass it.
The queue manager counts, modulo 32, the fetches that have left for their banks (``fetch_started``).

Each bank has its own write queue of eight words, which takes up to two words in a queue cycle and writes them in the order in which they entered.
A write queue of one word or more takes its bank from every read but those of tributaries in the urgent set, and the other reads take it while the queue is empty.
A write queue that was not written in a queue cycle and holds three words or more at the edge that ends it, the words pushed at that edge counted, takes its bank from the urgent reads as well in the next queue cycle.
Such a queue is therefore written at least every other queue cycle, unless a read of its head's place holds the write up (below), and an urgent read never waits for a write in two queue cycles in a row.
A write waits while a read of its own place is still queued, so a later write to the same place always follows the read.
That read is started ahead of the other reads of its channel, so the write waits one queue cycle, or two when both banks of the channel wait for such a read at once.

Write queue room
~~~~~~~~~~~~~~~~

The words that one ingress word gives lie in one queue and so in different banks, so a queue cycle brings a bank at most two words.
Words of different queues still meet in one bank when the queues are lined up by their contents, and the packets already open can bring a bank two words in each queue cycle for a while, more than a queue of any depth short of ``CLIENTS`` words absorbs.
With the tributaries taken in turn, the words of neighbouring clients in the turn meet in one bank while their queues' tails stand one word apart in the order of the turn, and keep meeting there for as long as those tails advance together, so packets of random lengths also bring a bank two words a queue cycle for a few queue cycles at a time.
A write queue loses its bank's turn only to a read of a requested tributary or to a read that holds up its head write.
Reads of requested tributaries can take the bank in most of a few queue cycles in a row while the queue holds fewer than three words, and in at most every other queue cycle from three words on.
The admission therefore checks the bank of every word that it accepts.
A word is pushed two queue cycles after its admission, and the bound of its queue at that push is the queue's count at the next edge, writes and links of this cycle included, and the words addressed in this cycle, later writes not counted.
A link enters the following cycle only a queue that then holds fewer than three words and takes at most one more, which leaves it at four words or fewer, so the bound needs no count for it.
The first ingress word of a queue cycle needs room for one word on top of the bound, and the second for two, so a word of the first is refused when the bound reaches eight and a word of the second when it reaches seven.
Counted from the last queue cycle that found the write queue empty, the bound is the number of words that the ingress words and links have brought the bank, those of this cycle's admissions left out, less the number of queue cycles in which the bank was written; the bank is written in every queue cycle in which its write queue holds a word and neither a read of a requested tributary nor a read of the head write's place takes it.
A word is therefore refused only where the ingress has brought its bank at least seven words more than the queue cycles in which the bank was free of those reads, since its write queue was last empty.
From three words on the bank is written at least every other queue cycle, so a refusal needs the ingress to bring the bank more than one word in every two queue cycles for several queue cycles while reads of requested tributaries take the bank in the others, as queues lined up on one bank by their contents do.
Packets of random lengths can do that too for a few queue cycles at a time, with the tributaries in turn and with random tributaries while every client is backlogged, so a packet of such traffic is still refused at a word at times.
The bound takes no credit for the write that the urgent reads must leave the queue before the push, because a read of the head's place can hold that write up.
A new packet whose words in its first ingress word lack room is refused.
An open packet whose word lacks room is refused at that word: none of its words in that ingress word is written, its later words are discarded, and its space is given back at the next edge.
A new packet of the same client is refused in the rest of that queue cycle, while the refused packet still counts as open, and in the next queue cycle, while its space is given back.
A packet accepted in the first ingress word and refused in the second has taken no space yet and gives none back.
Its words already written stay in their places, which nothing reads, and a later packet's words to the same places enter the same bank queues behind them.

Length queue
~~~~~~~~~~~~

Each client has a length queue of six entries, the lengths of its next packets in queue order.
The scheduler reads the first two (``length_count``, ``length_head`` and ``length_next``) and pops the head entry with a grant, and the hidden four refill them at the edge of the pop itself.
The pop is held on the line side for the two line cycles after ``grant_toggle`` changes, so exactly one queue edge takes it, the one in the middle of the scheduler cycle after the grant.
An entry and a pop of one client at the same queue edge are both made, the entry first.
The three outputs are queue registers and change only at queue edges.
The scheduler captures them at its own edges, where they hold the values from before a queue edge of the same instant, so a grant decided in scheduler cycle n shows in the values that the scheduler uses in cycle n + 2, and in cycle n + 1 the scheduler takes the grant off the captured count itself.

A packet's length enters at its tail commit when the queue has room and no earlier packet of the client is still waiting for its length.
The tail commit is the packet's exit from the completion queue, which waits until the oldest word not yet in its bank is numbered after the packet's last word, and the length reaches the length queue a queue cycle later.
Otherwise the packet waits, and its length is read back from the queue memory once room opens, in queue order.
Whether a packet waits is decided by the client's count of waiting packets at the start of the queue cycle, before the returns of that cycle.
A completion that meets the return of its client's last waiting read therefore waits as well, and its length is read later from its own length word, so every length enters exactly once.
After reset, and whenever a client's queue is idle (no word held, no packet open and none being admitted), its next length word is at offset 0 of its region.
Reset also empties the length queues and the completion queue and clears the waiting counts, the request and the links.

A client's lengths come from its completions while it holds no more packets, besides the frame in progress, than six and the number of its packets granted to its tributary and not yet started.
That is ten for a client alone on its tributary, one more for each packet that the tributary holds in its head registers (up to twelve), and fewer for clients that share one tributary.

A read gives the place of the next length word, so the reads of one client follow one another.
To make each read give two lengths, a packet that completes while the previous packet of its client is still waiting writes its own length into that packet's length word as a link.
A linked length word holds the waiting packet's length in bits [10:0], the next packet's length in bits [42:32] and a set bit 43, and all other bits are zero, the tributary field included, which nothing reads after the queue.
A length word written by the extractor has bit 43 clear.
A read of a linked word returns both lengths, and the client's next read is of the length word after the second packet.
A read is therefore started only while the client's length queue holds four lengths or fewer, which leaves room in the six entries for both.
Both packets lie in the region at once, so their words add up to no more than the region, and the offset after them wraps at most once.

One request register serves the length reads of all clients.
The next read of the same client is requested straight from the returned word, in the queue cycle of the return, when the client has another packet waiting and its length queue will hold four or fewer after the return.
Otherwise the pick takes the lowest client that has a waiting packet, four lengths or fewer, no read granted but not yet returned, and no request in the register.
The register is loaded only while it is empty or its request is granted, and the request from a return is then taken ahead of the pick.
A request that waits for its channel holds the register, and a request from a return that finds it held is not kept, so the pick takes that client once the register is free.
A read takes its channel only in a queue cycle in which the channel starts no fetch and the read's bank is not taken by a write queue.
Reads address the client's current region, so a REGION write while packets wait moves the next read to other rows.

The link is made when the completion reaches the length queue, a queue cycle after it leaves the completion queue, and in the next queue cycle it enters the write queue of the word's bank behind the ingress words of that cycle.
Every word of the second packet is therefore in its bank before the link is made.
The link enters only a bank queue that holds fewer than three words at the start of the cycle and takes at most one other word in that cycle, ingress word or link, so no bank queue grows beyond what two ingress words a cycle could bring it to.
Otherwise the link is dropped, and the word is read later as one length, which costs one more read.
A bank write queue writes its words in the order in which they entered, the ingress words of a cycle in lane order and the links after them.
A link never reaches a reused place, because its packet is still waiting when the link is made, the place is freed only after that packet's length has been read, the packet granted and its words fetched, and every later write to the place enters the same bank queue behind the link.
A link made in the queue cycle in which its packet's length returns lands on a word that has already been read, which is harmless, because that packet's first grant comes at least two queue cycles after the link has entered its bank queue.
A length read is not held for a queued write to its own word, so a read and a link to the same word meet in either order (free).
A read that finds the link still queued returns the word without it, which is correct and only slower.
The link carries the number of the last ingress word pushed before it, so a commit of a later packet waits until the link is written.
A link stands behind at most three words and is written under the same rule as an ingress word, so a commit waits for it no longer than for an ingress word at the same place in that bank queue.

A read whose channel is free takes three queue cycles from its request to the next request of the same client: the bank read at the first queue edge, the registered word at the second, and the next request at the third.
With a mean channel wait of v queue cycles, one client's linked reads give two lengths every 3 + v queue cycles, one every 3 + v line cycles.
The scheduler grants one client at most one packet each scheduler cycle, one every four line cycles, and a tributary requested in every line cycle sends one 64-byte packet every 4.5 line cycles.
The lengths therefore keep up with the line rate while v stays below 1.5, and with three quarters of the line rate (one packet every six line cycles) while v stays below 3.
A length read has the lowest priority in its channel, so v follows the channel's fetch load and has no bound of its own.

A backlog drains at the slowest of three rates: the tributary's requests, the length reads above, and the turn of the tributary's next-packet slots (section Encapsulator).
The slots and head registers hold six packets a turn, which covers one 64-byte packet every 4.5 line cycles with 4 line cycles to spare, or 2 when a write queue takes the bank of the first data word for a queue cycle.
With the client alone the lengths keep up, so its backlog drains at the line rate when its tributary is requested in every line cycle.

Scheduler
---------

``srs_scheduler`` runs on ``clk_sched``.
It keeps, for every client, its finish tag with a valid bit, and for every egress tributary a virtual time and a count of filled next-packet slots (0 to 4), the tributary's grants less the slots that the encapsulator has freed.

The cost of a client is floor(4096 / weight) for a weight of 1 to 255.
A client with weight 0 is never scheduled.
The finish tag of a client's head packet is max(previous finish tag, virtual time) + length x cost.
A head tag is computed when its packet becomes the head, and the virtual time of a tributary moves to each tag granted on it and never back, so the maximum is always the virtual time and the tag is the virtual time + length x cost.
Tags are 25 bits wide and compared by the sign of their difference, and every pair of clients keeps an order bit set when the later of the two tags is computed, so a tag that has fallen far behind never wraps.
A client's head tag is marked stale when its length queue empties, when its egress tributary changes and when its weight goes to 0, and it is computed afresh before the client can win.
Costs are refreshed one client per scheduler cycle, so a weight change reaches the cost within 32 scheduler cycles, and a weight of 0 takes effect at the next decision.
In reset every cost is written with that of the reset weight, so a backlog that builds up after reset is granted from the first decision.

In each scheduler cycle the scheduler takes the next egress tributary, in round-robin order, that has a free slot and an eligible client, and grants its client with the least finish tag (the lowest client number on a tie).
A client is eligible when its weight is not 0, its length queue is not empty, and it has no granted packet left whose last word the encapsulator has not fetched for another tributary.
The tributary's virtual time becomes the granted tag.

A grant toggles ``grant_toggle`` and holds ``grant_client``, ``grant_trib`` and ``grant_length`` until the next grant.
The encapsulator counts, modulo 8, the slots that it has freed for each tributary (``slot_taken``) and the packets of each client whose last word it has fetched (``packet_fetched``).

Encapsulator
------------

``srs_encapsulator`` runs on ``clk_line``.
It answers every calendar request exactly 12 line cycles later: a request in cycle n gives ``egr_valid`` high, with the requested ID and 16 bytes of that tributary's GFP stream, in cycle n + 12.
Each egress tributary has its own stream, scrambler state, remainder (in three 32x46 two-port memories) and prefetched words.

Each tributary has four next-packet slots, filled by grants in order, and a ring of 12 prefetched words.
The ring holds the tributary's stream of data words in order: the rest of the frame in progress, then the words of the packets granted after it.
A tributary fetches its packets in slot order, each as its length word (which is dropped) and then its data words, and fetches a word as soon as the ring has room for it, so the next packet's words follow the frame in progress without a gap.
At each frame boundary of a tributary, its head packet (the oldest granted packet whose frame has not started) starts a frame if its first data word is held and its second is held or was fetched while the tributary had a request in stage 3, and an idle frame is sent otherwise.
A data frame is its core header (PLI = length + 4), the type header 0001 with its tHEC, and the client packet, with the payload area scrambled.

A slot is freed when the frame of its packet starts, or earlier, once the packet has been fetched whole while it is one of the two oldest packets whose frames have not started.
The fetch reads nothing more from the slot of such a packet, and the packet's length moves to one of the tributary's two head registers, from which its own frame start takes it.
The check is made in every line cycle, so a packet whose last word is fetched a few cycles after a frame start is freed as soon as that fetch is made.
A tributary therefore holds up to six granted packets besides the frame in progress, four in its slots and two in its head registers (480 flip-flops for the 20 tributaries, two lengths and a two-bit count each).
The scheduler can grant into a freed slot once it has seen the count, and the packet granted there can start no earlier than the following turn:

=============================================================== ============
step                                                            line cycles
=============================================================== ============
frame start decided to ``slot_taken`` changed                   2
``slot_taken`` to the scheduler edge that captures it           0 to 3
scheduler decision and grant registers                          4
grant sampled, decoded and written into the slot                3
length word and first data word picked                          2
first data word returned (read channels 0 and 1, or 2 and 3)    7 or 8
frame start decided                                             1
one turn                                                        19 to 23
=============================================================== ============

Frames of 64-byte packets take 4.5 words, so on a tributary requested in every line cycle they start 4 or 5 line cycles apart.
In a drain of 64-byte packets the ring holds the rest of the frame that starts and the next two packets whole, so the slot of the second of them is freed at that frame start.
The packet granted into that slot starts six frames later, 27 line cycles, which covers the longest turn with 4 line cycles to spare, or 2 when a write queue takes the bank of the first data word for a queue cycle.
With one head register the packet would start five frames later, 22 or 23 line cycles, which the longest turn does not meet.

The ring's depth follows from one tributary requested in every line cycle.
A word frees its place in stage 3 of the request pipeline, when the stream position takes it, and the refill into that place is chosen in the next cycle and issued a cycle later.
The queue manager returns it 7 to 10 line cycles after the issue, into the fill registers a cycle later, and into the ring a cycle after that, from a copy of the fill registers for each group of five tributaries.
In stage 6 the requesting tributary's whole ring is copied, taking a word that is still in the fill registers or their group copy in place of its entry, and in stage 7 the two words that the request needs are chosen from the copy.
The word that the refill brings is needed in stage 6 of the request 12 places later, at the earliest 15 cycles after the stage 3 that freed its place, so the refill arrives 2 to 5 cycles early.
Eight places would leave no margin at a slow bank, and failed with one tributary requested in every cycle.
A word taken in stage 3 is copied only in stage 6 and can still arrive in between, after its place has been fetched into again.
Each place therefore has a generation bit that turns over at each fetch into it and travels in the fetch's tag, so that such a late word does not count as the new one.

The encapsulator issues a fetch only when its ring has room for the returned word, and up to two fetches in each line cycle, which covers the 1.11 fetches a line cycle that 64-byte packets need (a length word and four data words for each 4.5 words of line).
A tributary can take both fetches in every cycle.

A fetch waits in the read queue of one of the queue manager's four read channels, and each channel serves two banks (b and b + 4) and starts one read a queue cycle, that is every two line cycles.
A client's words lie in consecutive banks, so the fetches of one tributary take the channels in turn, but the fetches of different tributaries can meet in one channel.
From the lane that picks a fetch to the word's return to the encapsulator takes 7 to 9 line cycles when no fetch waits, and every read that starts ahead of it in its channel adds two.
At most 12 fetches wait for a bank, the depth of one read queue, so a fetch served in arrival order could wait behind 11 others in one channel and arrive 22 line cycles later than at a free channel.
No ring of 12 words covers that, so the channels serve the fetches of requested tributaries first.

The urgent set holds the tributaries with a request in stages 1 to 3.
The encapsulator writes it with the fetch lanes, the queue manager captures it at the next queue edge, and the channels' picks in the queue cycle that follows use it, so a request counts in the picks one or two line cycles after it reaches stage 1.
A fetch made while its tributary has a request in stage 3 is therefore urgent from its arrival in the queue manager.
Such a fetch waits for the older fetches of urgent tributaries in its channel, for a write only in a queue cycle in which a write queue of three words or more takes its bank (section Queue manager), and for a read that holds up a write of its channel's banks.
It returns within 9 + 2u + 2w line cycles of its pick, with u such fetches ahead of it and w the queue cycles in which a write queue or a read that holds up a write takes its bank or channel.
One tributary's consecutive words lie in consecutive banks, so its fetches reach each channel about once a queue cycle, the rate at which the channel starts reads.
For a tributary requested alone in every cycle, u is therefore 0, and w is 0 unless a write queue of its bank holds three words or more after a queue cycle in which another read left it unwritten, or a read holds up a write.
Other requested tributaries add their own fetches that wait in the same channel.

If the tributary is requested in every cycle and its ring keeps k words beyond the read in stage 3 and the requests in stages 1 and 2, the new word is read in stage 3 after the k words and copied in stage 6 three cycles later.
It must therefore return within k + 5 cycles of its choice, one cycle less for each frame that starts in between, because a frame start reads two words.
With 9 cycles at a free channel and one frame start, k must be at least 5, which is 7 words kept with the two requests in flight.
A ring that holds 8 words, two thirds of 12, when the calendar starts to request it in every cycle has k = 5 after its first read, so its refills must be chosen at once and find their channel and bank free.
A write queue that takes such a refill's bank in its first queue cycle makes it one line cycle late, and no rule of the encapsulator prevents that (DR-50).
A ring that is refilled one word a cycle keeps 11 words, so k = 9, and its refills can wait behind two fetches or write queue takes together.

A ring is not always that full when its requests begin: a packet granted a few cycles before may have only its first words allocated, and between requests a ring competes for the fetch lanes as an idle ring.
A frame therefore starts only on a settled ring, one whose allocation has held 8 words, or every word granted to it, for the last 6 line cycles, and only while none of the first 6 words from the read index waits on a fetch without an urgent note.
A ring entry notes a fetch made while its tributary has a request in stage 3, and keeps the note while the tributary keeps a request in stages 1 to 3; once none is left, the channels no longer serve the tributary's fetches first, and the notes of its entries are cleared.
A fetch without a note, one made for an idle ring or one that outlived the requests under which it was made, waits behind every urgent read of its channel and in every queue cycle in which its bank's write queue takes the bank, for any number of queue cycles, so a frame never counts on it in the first 6 places and waits until its word is held.
Within those places every word is therefore held or was fetched under the tributary's present requests, and returns within the bound of the urgent set above.
A word in a later place is read no earlier than 6 requests after the frame's first read, in stage 6 of that request; its fetch is urgent from one or two line cycles after the tributary's first request reached stage 1, and for a tributary requested in every cycle that leaves at least 4 line cycles, two queue cycles, to start its read, which returns 5 line cycles after it starts, so it comes late only behind two or more urgent fetches in its channel or write queue takes of its bank.
Words allocated after the frame starts lie 8 places on and are fetched under its requests, at the latency and with the k above.
This bound rests on the urgent set: where the requests of a tributary with a frame in progress pause, its fetches leave the urgent set until they resume, and a word fetched then has the cycles until its read without a bound of its own.
A ring with a frame in progress cannot wait that way, since its next request reads its next word, so it may fetch beyond the limit of idle rings below.

A new frame needs its second data word one or two requests after its start, so that word must be on time as well.
A fetch made for an idle ring is not urgent until its tributary is requested, and then still waits for older urgent fetches, so a frame whose second word was fetched that way waits until the word is held.
A second word fetched under a request in stage 3 returns at the latency above, and the frame starts without it.
Waiting for the second word in every case would add up to a queue cycle to each turn of a next-packet slot in a drain (DR-30).

Fetches are served earliest deadline first.
The deadline of a tributary with a request in stages 1 to 3 is k as above.
Any other tributary counts 7 more, so that an idle ring is filled ahead of a requested one only where the requested ring has 7 words to spare.
A ring whose requests have just ended is one of them, so that after a change of calendar it does not keep the fetch lanes from the ring that is requested now.
The candidates with the earliest deadline are the choice, and a lane that the choice leaves free takes another candidate.
Within each group, lane 0 takes the next tributary above the one that it served last and lane 1 the next one at or below it, so that no tributary waits behind the others.
A request in stage 2 makes its tributary a candidate for the place that its read in stage 3 will free, which starts the refill a cycle earlier, and the fetch goes out only if the read is made.
Fetches are counted from their choice until ``fetch_started`` shows them gone.
Tributaries without a request and without a frame in progress go only while fewer than 9 fetches wait, which keeps 3 of the 12 for the refills of requested rings.
Their fetches no longer stand ahead of those refills in the channels, but no refill can be chosen while 12 fetches wait.
In run r21 a fetch chosen with no fetch waiting returned in 7 to 9 line cycles, with up to 7 waiting in up to 15, and with 8 to 11 waiting in up to 23.

An underrun of the prefetched words inside a frame is a design error.
With the egress disabled, a frame in progress is finished, no frame starts and no slot is freed, and idle frames follow.
In reset, no slot is freed and ``egr_valid`` stays low.

Register block
--------------

``srs_ahb_slave`` takes 32-bit AHB-Lite accesses on ``clk_fabric``.
Every access to a core register passes the register bridge, a four-phase level handshake.
The address, data and direction are loaded in the fabric domain at the edge that raises the request, held until the acknowledge is seen, and not reset.
The request level crosses to the line domain through a synchronizer, the access is made there, and the acknowledge level returns through another.
The line half acts only on a request that rises after it has seen the request low since its own reset.
The line half loads the read data and the error flag when it raises the acknowledge and holds them until its next access, through a line reset as well, because the fabric half can still see an acknowledge for two edges after a line reset has cleared it.
In reset the slave takes a transfer only when the reset was already in force at the edge before, which is a transfer that the master started after ``rst_fabric_n`` rose while the synchronized reset still holds.
The slave raises a request only while the synchronized acknowledge is low and the core is out of reset, and inserts wait states until the acknowledge arrives.

``srs_registers`` holds the configuration and the counters in the line domain.
The configuration outputs are registers that the queue and scheduler domains read directly.

Floorplan
---------

The block is a strip five times longer than it is tall.
The ODU demapper lies along the north edge and the mapper along the south edge, so the ingress pins are on the north edge and the calendar request and egress pins on the south edge.
The AHB, clock, reset and test pins are on the west edge.
Signals route on M1 to M7, and M8 and M9 carry the supply mesh, with the block's supply pins on M9.
North and south pins are on M5 or M7, west-edge pins on M4 or M6.

Utilization is the area of the standard cells (taps, clock and repair buffers included, fill and decap excluded) plus the macros, over the core, and it is held at 52%.
The macros take 11,849 um2 (eight 256x128 banks of 16.72 x 84.0 um and six 32x46 memories of 6.08 x 16.8 um).
With a cell area A after placement, the core is (A + 11,849) / 0.52, its height is the square root of a fifth of that, and its length five times the height.
The height is rounded to whole rows of 0.27 um.
The synthesized netlist of the current RTL at 20 clients has 43,617 um2 of cells with 15% added for taps, clock tree, clock gate copies and repair, and scan adds 5,447 um2, so the core is 806.00 x 161.19 um and the die, with a margin of 0.54 um that holds only the pins, is 807.08 x 162.27 um (130,964 um2, r54).
The growth is taken from the routed layouts, where the cells grew 16.2% (r22), 15.8% (r25) and 13.1% (r52) from synthesis, and r53 reached 51.2% on a core sized for 16.5%.
Before the egress rings the cells took 26,821 um2 and the core 664.25 x 132.84 um.

====================== ================================================================
region, west to east   contents
====================== ================================================================
west end               AHB slave, register bridge, fabric domain, clock and reset entry, the two root scan muxes
ingress                delineator and extractor under the ingress pins, with the extractor's three 32x46 memories
bank row               eight banks in facing pairs with a pin channel between each pair, queue manager logic in the channels and above the row, scheduler above its east end, dividers and bypass muxes at the row's centre
egress                 encapsulator from the bank row to the east edge, over the egress pins, with its three 32x46 memories at its west end
====================== ================================================================

The encapsulator holds 135,359 of the 262,937 cells and 26,310 um2 of the 48,269 um2 of cells after the scan swap, because of its 240 prefetched words.
Its rings, their copy, the fill registers and the output stages must stand together, since the ring read gathers one word out of 240 and every fill register drives every ring.
Global placement therefore puts every encapsulator cell into a region of its own that runs from the bank row's east end to the core's east edge over the full height, and keeps every other cell out of it.
A cell belongs to a unit by its name where it is a register or macro, and otherwise by the nearest register, found breadth first over nets of at most 24 pins.
The region is removed after global placement, so that repair buffers and legalization are free.
The bank row's centre stands at 46% of the core's length, so that the region is 316.5 um long (51,098 um2) and the encapsulator fills it to 51% at global placement and about 60% with the planned growth, close to the placement density of 0.62.
The other units then take 21,959 um2 west of the region, about 33% of the room that is left there beside the macros.
At 50%, as before, the region would be 284 um long and the encapsulator would fill it to 67% with the growth.

The encapsulator's three 32x46 memories stand in a column flush with the south edge, 4 um east of the last bank, which has no pins on its east edge.
They are mirrored (MY), so that their pins face the encapsulator.
Their reads and writes carry 128 bits each way to the output stages, and with the pins facing the bank row, as in trial r22a, the routes around the column asked for 158% of the routing capacity at its top.

Every macro is surrounded by a hard placement blockage as wide as its halo (2 um), so that legalization keeps every cell out of the halos.
Global placement itself still leaves some cell centres there (131 in r22), so the floorplan check judges the keep-outs on the legalized placement.

The ingress pins stand on the north edge over the delineator and extractor, west of the bank row, in the order ``ing_valid``, ``ing_trib[4:0]``, ``ing_data[127:0]`` from west to east, the highest bit first.
They are spread evenly over the middle 70% of the stretch from the core's west edge to the bank row, which leaves the west end to the AHB and clock logic and keeps the pins off the bank row.
At the present outline that is 38.3 to 212.1 um, 1.31 um apart.
The egress pins stand on the south edge over the encapsulator, in the order ``egr_req_valid``, ``egr_req_trib[4:0]``, ``egr_valid``, ``egr_trib[4:0]``, ``egr_data[127:0]`` from west to east, the order of the output registers with byte 0 first.
They are spread evenly over the middle 80% of the encapsulator's stretch, from 510.5 to 759.7 um, 1.79 um apart.
The output stages take about 1,500 um2 (the 128-bit registers of stages 7 to 11 and their logic), so along the pins they form a band only a few microns deep, and each output register stands within a few microns of its pin, as the port budget needs.
A span of half the stretch (trial r22d) crowded the pins and the output registers into the middle and gave 2% more of the die over the detailed router's capacity than 80% (trial r22e).
The floorplan check holds both spans and both orders.

A 256x128 bank is 84 um tall, so the banks stand as full-height columns flush with the south core edge and the data flow runs along the strip.
Each bank has its pins on one vertical edge, so the banks stand in pairs that face one channel: B0 mirrored (MY), channel, B1 unmirrored (R0), then B2 MY, channel, B3 R0, and so on.
The channels are 24 um wide, and banks that stand back to back are one site (54 nm) apart, because their M4 obstructions must keep the M4 spacing.
The banks block M1 to M4, and M5 and M7 run north to south, so the crossbar crosses the banks along the strip on M6 alone (1,312 tracks of 64 nm over each bank).
The write and read buses are chained through the four channels rather than gathered at one point, and M6 over the banks is budgeted at 70%.

Power grid
----------

The rails on M1 and M2 follow the rows and join M5 straps at a pitch of 5.4 um, which meet M6 straps at 10.8 um and M7 straps at 21.6 um.
M8 and M9 straps of 1.6 um, at a pitch of 10.8 um for each net, form the mesh, and the M9 straps are the block's supply pins.
Each bank has M5 straps at a pitch of 2.16 um over its M4 supply pins.
A 32x46 memory draws about 10 mA (7.35 mW in the power workload) on 6.08 x 16.8 um, which the core grid's M6 and M7 could only carry sideways to the nearest M7 strap, so each has M5 and M6 straps at 1.08 um and M7 straps at 2.16 um of its own.
These reach the M8 straps above it: the M8 straps of one net are 10.8 um apart, so every memory lies under at least one.
The rows are filled with decaps first and with plain fillers in the gaps that are left.

Clock trees
-----------

``clk_line`` enters on the west edge and runs on a trunk with a non-default rule (double width and spacing) to the bank row's centre.
The line tree and the dividers are driven from there, so the line, queue and scheduler trees share that trunk, and the crossing registers at both ends of the bank row are about equally far from the dividers.
The bypass muxes sit beside the divider flip-flops, and only the two root muxes sit at the west end.
The fabric tree is local to the west end.
Clock gates sit at the roots of the per-tributary and per-client state arrays.

========================= ============ ============ =====================
clock                     period       insertion    skew
========================= ============ ============ =====================
``clk_line``              0.941176 ns  420 ps       80 ps
``clk_queue``             1.882353 ns  420 ps       80 ps
``clk_sched``             3.764706 ns  420 ps       80 ps
``clk_fabric``            2.0 ns       350 ps       80 ps
``clk_scan``              10.0 ns      420 ps       80 ps
========================= ============ ============ =====================

Skew is also held to 80 ps across every register pair that crosses between ``clk_line``, ``clk_queue`` and ``clk_sched``, in both modes.

Timing budgets
--------------

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) for setup and hold and at the fast corner for hold, with 5% OCV on cells and nets and 10% on the typical-only SRAM views.
Setup uncertainty is 3% of each period (28.2 ps on ``clk_line``) and hold uncertainty is 10 ps.
The block is one flat level, so it is timed in one session a corner and mode, and no timing views of lower levels are joined.

Port budgets count from the mean clock arrival at the domain's registers, so the launch latency cancels, and the registers on port paths must be clocked within 30 ps of that mean.
An ingress or request input therefore has 941 - 400 - 28 = 513 ps to its first register, and an egress output has 941 - 420 - 28 = 493 ps from its register's clock pin to the pin, less that register's offset from the mean.
The first and last registers of each port sit within a few microns of their pins, on the balanced part of the tree.
AHB inputs have 2,000 - 1,000 - 60 = 940 ps and outputs 2,000 - 900 - 60 = 1,040 ps, and both are registered at the slave.

The SRAM clock-to-output is 218 ps in the typical view, about 240 ps with its derate, so a bank read is registered before the crossbar and a remainder read before the merge.

Scan
----

Flip-flops are replaced by scan flip-flops (SDFH) after the floorplan and stitched by location after the first global placement into eight chains.
Once the clock tree is built, each chain keeps its flip-flops but is stitched again leaf by leaf of the tree, because a hop between two leaves loses the early and late derates below their branch point and needs hold cells, while a hop within one leaf does not.
No chain crosses a clock domain or ends on the first stage of a synchronizer.
The reset synchronizers, the divider flip-flops and the synchronizer of ``scan_mode`` that holds the dividers stay off the chains, so that the dividers rest through shift and restart aligned when ``scan_mode`` falls.
Clock gates take ``scan_en`` on their test enable.
In shift mode (``scan_mode`` and ``scan_en`` high) the root muxes select ``clk_scan`` for the line and fabric trees, and the bypass muxes feed the undivided root, through a delay cell matched to the divider's clock-to-output, to the queue and scheduler trees.
While ``scan_mode`` is high the dividers are held at their reset state, and the fall of ``scan_mode`` reaches them through a synchronizer on ``clk_line``, so the divided clocks restart aligned without a reset.

RTL freeze
----------

The RTL is frozen as of the layout of run r15.
A later change to it must name its reason in the commit: a sign-off or run report, a design review finding or a failing test.
The three bench runs that fail on the frozen RTL (``calendar``, ``single`` and case 1 of ``review``) are such reasons, and their causes are listed with the open items.
