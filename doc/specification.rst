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

Events cross between domains in two forms only.
From a slower to a faster domain an event toggles a register, and the receiver compares the register with its own copy.
From a faster to a slower domain the sender keeps a small count of events, and the receiver compares the count with the number it has used.
A multi-bit value that goes with an event is held stable from the toggle until the next event.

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
In presync, a valid header at the expected offset moves the tributary to sync, and an invalid one returns it to hunt.
In sync, a valid header is accepted and an invalid one returns the tributary to hunt, which then starts with the next word of that tributary.
The payload area of every frame whose header is accepted in presync or sync is delivered.
A cHEC mismatch at an expected offset in presync or sync is counted against the tributary.
The chase of up to four headers within one word, for example through idle frames, closes in one line cycle.

Signals to the extractor, registered, one word per cycle:

================= ===== ===========================================================
signal            width meaning
================= ===== ===========================================================
``out_valid``     1     a word of tributary ``out_trib``
``out_trib``      5     ingress tributary
``out_data``      128   the word as received
``out_payload``   16    bit i: byte i belongs to the payload area of a delivered frame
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

The client of a packet is the ingress map entry of its tributary when its type header is checked.
A tributary whose map entry is inactive delivers nothing.
A frame with a tHEC error or a type other than 0001 delivers no packet and is counted against the tributary.

The length word holds the packet length in bits [10:0], saturated at 2047, and the ingress tributary in bits [20:16].
All other bits are zero.

Signals to the queue manager, up to three words per cycle in lanes 0 to 2, in order:

=================== ========= =====================================================
signal              width     meaning
=================== ========= =====================================================
``out_valid``       3         lane holds a word
``out_length``      3         the word is a length word, the start of a packet
``out_last``        3         the word is the last of its packet (a length word for a packet of zero bytes)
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
A packet is dropped whole, and counted against its client, when its length is below 64 bytes or above the smaller of 1,536 bytes and its region's limit, when it does not fit in the free space of its queue, or when another tributary has a packet open in the same queue.
The tail pointer is committed only when every word of the packet is in its bank.
Free space is counted from a release pointer that advances as words are read out.

Each client has a length queue of two entries, the lengths of its next packets in queue order.
A length enters at tail commit when the queue has room and no earlier packet of the client is still waiting for its length.
Otherwise it is read from the packet's length word once room opens, in queue order.
The scheduler reads ``length_count``, ``length_head`` and ``length_next`` and pops the head entry with a grant.

Each client has a read pointer that starts at its region base and moves through its queue word by word, length words included.
The encapsulator fetches the next word of a client by naming it on a fetch lane.
Returned words of one client come back in the order of their fetches.
Reads win a bank over writes, and writes wait in a write buffer.

Scheduler
---------

``srs_scheduler`` runs on ``clk_sched``.
It keeps, for every client, its finish tag with a valid bit, and for every egress tributary a virtual time and a count of filled next-packet slots (0 to 2).

The cost of a client is floor(4096 / weight) for a weight of 1 to 255.
A client with weight 0 is never scheduled.
The finish tag of a client's head packet is max(previous finish tag, virtual time) + length x cost, where a clear valid bit takes the virtual time.
Tags are 25 bits wide and compared by the sign of their difference.
The valid bit is cleared when the client's length queue empties and when its egress tributary changes.

In each scheduler cycle the scheduler takes the next egress tributary, in round-robin order, that has a free slot and an eligible client, and grants its client with the least finish tag (the lowest client number on a tie).
A client is eligible when its weight is not 0, its length queue is not empty, and it has no granted packet left whose last word the encapsulator has not fetched for another tributary.
The tributary's virtual time becomes the granted tag.

A grant toggles ``grant_toggle`` and holds ``grant_client``, ``grant_trib`` and ``grant_length`` until the next grant.
The encapsulator counts, modulo 4, the slots that it has taken for each tributary (``slot_taken``) and the packets of each client whose last word it has fetched (``packet_fetched``).

Encapsulator
------------

``srs_encapsulator`` runs on ``clk_line``.
It answers every calendar request exactly 12 line cycles later: a request in cycle n gives ``egr_valid`` high, with the requested ID and 16 bytes of that tributary's GFP stream, in cycle n + 12.
Each egress tributary has its own stream, scrambler state, remainder (in three 32x46 two-port memories) and prefetched words.

At each frame boundary of a tributary, the first packet in its next-packet slots starts a frame if that slot is ready, and an idle frame is sent otherwise.
A slot is ready once the first data word of its packet is held.
A data frame is its core header (PLI = length + 4), the type header 0001 with its tHEC, and the client packet, with the payload area scrambled.

The encapsulator fetches each word before it is needed and issues a fetch only when it has room for the returned word.
An underrun of the prefetched words inside a frame is a design error.
With the egress disabled or in reset, no slot is taken: the stream carries idle frames when enabled and ``egr_valid`` stays low in reset.

Register block
--------------

``srs_ahb_slave`` takes 32-bit AHB-Lite accesses on ``clk_fabric``.
Every access to a core register passes the register bridge, a four-phase level handshake.
The address, data and direction are held in the fabric domain and are not reset.
The request level crosses to the line domain through a synchronizer, the access is made there, and the acknowledge level returns through another.
The line half acts only on a request that rises after it has seen the request low since its own reset.
The slave raises a request only while the synchronized acknowledge is low and the core is out of reset, and inserts wait states until the acknowledge arrives.

``srs_registers`` holds the configuration and the counters in the line domain.
The configuration outputs are registers that the queue and scheduler domains read directly.
