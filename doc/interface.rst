Salween-SRS interface
=====================

Salween-SRS has three data interfaces on ``clk_line`` (ingress, calendar request and egress data), an AHB-Lite slave on ``clk_fabric``, and the clock, reset and test pins.
No port is on a divided clock.
Every data and AHB input is sampled by a register near its pin, and every data and AHB output comes from a register near its pin.
The clock, reset and test inputs reach clock muxes, reset synchronizers and scan cells instead.

``CLIENTS`` is 20.
It is the number of client queues and of served tributaries, so tributary IDs 0 to 19 are served and IDs 20 to 31 are refused as given below.

Ports
-----

================= ===== === ============== =================================================
port              width dir clock          function
================= ===== === ============== =================================================
``clk_line``      1     in                 line clock, 1062.5 MHz, from the chip PLL
``clk_fabric``    1     in                 fabric clock, 500 MHz, asynchronous to all others
``clk_scan``      1     in                 scan shift clock, 100 MHz
``rst_line_n``    1     in  async          line reset, low active
``rst_fabric_n``  1     in  async          fabric reset, low active
``scan_mode``     1     in  static         1 in shift mode
``scan_en``       1     in  static         1 in shift mode
``scan_in``       8     in  ``clk_scan``   scan chain inputs, held low outside shift
``scan_out``      8     out ``clk_scan``   scan chain outputs, no meaning outside shift
``ing_valid``     1     in  ``clk_line``   ingress word valid
``ing_trib``      5     in  ``clk_line``   ingress tributary ID
``ing_data``      128   in  ``clk_line``   ingress word, byte 0 in bits [127:120]
``egr_req_valid`` 1     in  ``clk_line``   calendar request valid
``egr_req_trib``  5     in  ``clk_line``   requested tributary ID
``egr_valid``     1     out ``clk_line``   egress word valid
``egr_trib``      5     out ``clk_line``   egress tributary ID
``egr_data``      128   out ``clk_line``   egress word, byte 0 in bits [127:120]
``ahb_hsel``      1     in  ``clk_fabric`` AHB select
``ahb_haddr``     12    in  ``clk_fabric`` byte address
``ahb_htrans``    2     in  ``clk_fabric`` transfer type
``ahb_hwrite``    1     in  ``clk_fabric`` write
``ahb_hsize``     3     in  ``clk_fabric`` transfer size, only 2 (32 bits) is accepted
``ahb_hburst``    3     in  ``clk_fabric`` burst type, not used
``ahb_hprot``     4     in  ``clk_fabric`` protection, not used
``ahb_hwdata``    32    in  ``clk_fabric`` write data, bits [31:16] not used
``ahb_hready``    1     in  ``clk_fabric`` previous transfer complete
``ahb_hreadyout`` 1     out ``clk_fabric`` transfer complete
``ahb_hresp``     1     out ``clk_fabric`` 1 for ERROR
``ahb_hrdata``    32    out ``clk_fabric`` read data
================= ===== === ============== =================================================

``scan_mode`` and ``scan_en`` are both 0 in functional mode and both 1 in shift mode, and change only while the block is idle.
Both streams use the GFP-F frame format, scrambling and byte order of the specification (section Frame format).

Ingress
-------

A word is taken in every cycle in which ``ing_valid`` is high.
Words of one tributary can arrive back to back, and the tributaries can interleave in any order.
Each tributary is delineated on its own, as the specification describes (section Delineator), and its state is read in SYNC_STATE.
The frame whose core header moves a tributary out of hunt is not delivered, and its payload still advances the descrambler.

Words are ignored while the line domain is in reset and while the ingress is disabled (CONTROL bit 0 clear).
An ignored word leaves no trace, because the delineator keeps the tributary's state, and a stream interrupted by a disable is taken up again as if the ignored words had never been sent.
A word with an ID at or above ``CLIENTS`` is discarded, and counted in BAD_IDS [15:0] while the ingress is enabled.

A tributary whose INGRESS_MAP entry is active delivers the client packet of every data frame that it receives in presync or sync to the client named by that entry.
A frame delivers no packet in the following cases:

=================================================== ==========================================
frame                                               count
=================================================== ==========================================
idle frame, control frame (PLI 1 to 3)              none
PLI 4 to 11 (a packet shorter than 8 bytes)         none, the type header is not checked
tHEC error, or a type other than 0001               THEC_ERRORS of the tributary
tributary's map entry inactive                      none (a tHEC or type error is still counted)
packet refused by its queue (below)                 DROPS of the client
=================================================== ==========================================

A client's queue refuses a packet whole when any of the following holds:

- its length is below 64 bytes, or above the smaller of 1,536 bytes and (8r - 1) x 16 bytes, where r is the number of rows of the client's region
- it does not fit in the free space of the queue, counted from the words that have been fetched for egress up to seven line cycles after the ingress word that completes its type header, or up to eight, by the phase of the queue clock
- another tributary has a packet open on the same client (a refused packet is not open)
- it starts in the ingress word that ends its tributary's previous packet, and that packet was accepted by another client
- the queue manager's completion queue is nearly full, which the specification describes (section Queue manager)
- one of its words may find the write queue of its memory bank full; the packet is then refused at that word, and none of its words leaves the block. Word a of client c's queue lies in bank (a + c) mod 8 (specification, Queue manager), each bank's write queue holds eight words, and it writes one word in every queue cycle (two line cycles) in which neither a read for a requested tributary nor a read of the place of its oldest word takes the bank. From three words on, reads for requested tributaries take the bank in at most every other queue cycle. A word is refused only where, since that write queue was last empty, the ingress words have brought its bank at least seven words more than the queue cycles in which the bank was free of those reads; the exact bound is given in the specification (Queue manager, Write queue room). This needs the ingress to bring one bank more than one word in every two queue cycles for several queue cycles, as the queues of clients that follow one another in the ingress order do when their contents put their tails on one bank. Packets of random lengths put a few such tails on one bank at times, with the tributaries in turn and also with tributaries taken at random while every client is backlogged, so traffic that fits its queues can still lose a packet this way
- a packet of the same client was refused at a word in the same line cycle or in one of the three line cycles before (two before, when the refused word was the second of its queue cycle): the queue takes no new packet until the refused packet's space is given back, at the end of the next queue cycle

A packet starts in the ingress word that completes its type header, and belongs to the client that its tributary's INGRESS_MAP entry names when that word is taken.
A queue of r rows holds 8r words, and a packet of L bytes takes 1 + ceil(L / 16) of them.
Packets of one client are queued in the order in which they start.

Calendar request and egress data
--------------------------------

A request in cycle n is answered in cycle n + 12 with ``egr_valid`` high, ``egr_trib`` equal to the requested ID, and the next 16 bytes of that tributary's GFP stream on ``egr_data``.
Requests come in any order, and one tributary can be requested in back-to-back cycles, which gives it consecutive 16-byte pieces of its stream.
``egr_valid`` is low in every cycle that answers no request, ``egr_data`` is then zero, and ``egr_trib`` has no meaning.
The one exception is given under Resets.

Each tributary's stream is a continuous sequence of GFP frames, which can start at any byte of a word.
At each frame boundary the tributary starts a data frame with the next packet that the scheduler has granted to it, if that packet is ready, and sends an idle frame (four bytes, B6AB31E0) otherwise.
A granted packet is ready once its first data word has been fetched and its second has been fetched or is on its way ahead of the fetches for idle tributaries, so idle frames can stand between two packets of a backlogged client.
The data frame has PLI = L + 4 for a packet of L bytes, the type header 0001 with its tHEC, and the packet, with the payload area scrambled.
After a line reset every stream starts at a frame boundary with a zero scrambler state.

A request with an ID at or above ``CLIENTS`` is answered at the same latency with ``egr_trib`` equal to that ID and four idle frames, is counted in BAD_IDS [31:16], and changes no tributary's stream.
When the egress is disabled (CONTROL bit 1 clear), the frame in progress of each tributary is finished, no new packet is started, and idle frames follow.
Packets already granted to a tributary wait for it, and leave once the egress is enabled again.

Scheduling
----------

Each client is mapped to one egress tributary by its EGRESS_MAP entry, and several clients can share one tributary.
Among the backlogged clients of one tributary the scheduler grants packets in weighted fair queuing order, so that each receives a share of the tributary's packet bytes in proportion to its weight.
The cost of a packet is its length times floor(4096 / weight), and the shares follow the weights to within that rounding.
Equal finish tags go to the lower client number.
A client with weight 0 is never granted, so its queue fills and further packets are dropped and counted.
A weight change reaches the scheduler within 32 scheduler cycles (128 line cycles), and a weight of 0 takes effect at the next decision.
The specification gives the finish tags and the virtual time (section Scheduler).

The block carries one 16-byte word per line cycle in each direction, that is 136 Gb/s with 64-byte packets on every tributary, and one client alone up to the line rate of its tributary in 64-byte packets.
A backlog of one client alone in the block is therefore sent at the rate at which its tributary is requested.
At the ports this reads as follows for a backlog of 64-byte packets, from the frame start of the backlog's eleventh packet to that of its last.
With the tributary requested in every line cycle, the client's data frames start at a mean interval of 4.5 line cycles or less.
With the tributary requested in three line cycles of four, they start at a mean interval of 4.5 of its requests, about six line cycles.

AHB-Lite
--------

A transfer is taken in a cycle in which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, so NONSEQ and SEQ transfers are both taken as single transfers, and IDLE and BUSY are ignored.
Only 32-bit transfers (``ahb_hsize`` = 2) to a word-aligned address are accepted.
Any other transfer gets one wait state and then a two-cycle ERROR response, and changes nothing.

Every accepted transfer, to a register or to an unmapped offset, is made in the line domain through the register bridge.
It passes a two-stage synchronizer in each direction and a line-domain pipeline of five or six line cycles, so by the count of these stages it takes seven to nine wait states, the number varying with the phase of the two clocks and with whether it follows another transfer without an idle cycle.
A synchronizer whose first stage resolves late adds a cycle of its clock, which brings the largest count to twelve.
An unmapped offset then ends with a two-cycle ERROR response and changes nothing.
While the line domain is in reset, a transfer ends, after two wait states, with a two-cycle ERROR response and changes nothing.
The fabric side learns of the line domain's reset through a synchronizer, so a transfer that starts within three fabric cycles of the line domain entering or leaving reset can see either state: it is done and answered OKAY, or it is not done and answered ERROR.
``ahb_hrdata`` is valid only in the last cycle of an OKAY read.
Write data is taken in the data phase, and ``ahb_hwdata`` must stay stable until the transfer ends.

Resets
------

``rst_line_n`` resets the line, queue and scheduler domains, and ``rst_fabric_n`` resets the AHB slave and the fabric half of the register bridge.
Both are asserted asynchronously, and act on the ports at clock edges, so ``clk_line`` and ``clk_fabric`` must run through the sequences below.

The line domain is in reset from the first rising edge of ``clk_line`` after ``rst_line_n`` falls until the 14th rising edge after it rises, or the 15th when the first stage of the reset synchronizer resolves late.
Words and requests are taken from the next rising edge on.
A line reset alone has the following effects:

- every register of the map returns to its reset value, and every counter to 0
- every queue is emptied, and the packets in it and in flight are lost
- every tributary returns to hunt, and every egress stream restarts at a frame boundary
- ``egr_valid`` is low from the second rising edge of ``clk_line`` after ``rst_line_n`` falls until the answer to the first request after the reset, so a request whose answer falls due in that time is not answered
- in the cycle after that second edge ``egr_data`` can still hold the word of a cancelled answer, and it is zero from the third edge on
- AHB transfers end with ERROR as given above, and the fabric domain is not changed

The fabric domain is in reset from the first rising edge of ``clk_fabric`` after ``rst_fabric_n`` falls until the second or third rising edge after it rises.
From that first edge on, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
The master must not start a transfer while ``rst_fabric_n`` is low, and can start one in the first fabric cycle after it rises, which is taken and held in wait states until the slave leaves reset.
A transfer held after a fabric reset sees the line domain's state when its wait ends.
A fabric reset alone has the following effects:

- the transfer in flight gets no response, and the master must abandon it
- an abandoned write may or may not take effect, and an abandoned read of an RC register may or may not clear it
- the registers, counters and traffic of the line domain are not changed
- new transfers wait until the seventh fabric cycle after the slave leaves reset, by which the line half of the bridge has finished the abandoned transfer, so a transfer whose address phase is taken at the second rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises takes 13 to 17 wait states, and one taken at the first such edge one more

Leaving shift mode, the state of every flip-flop is that shifted in, so both resets must be asserted before the block is used again.
The dividers restart at the third rising edge of ``clk_line`` after ``scan_mode`` falls, with the queue and scheduler clocks aligned to it, and need no reset for that.

Registers
---------

Offsets are byte addresses.
RW registers read back the value written to their fields, RO registers ignore writes, and RC registers are counters that saturate at FFFF and clear when read.
A write to an RO or RC register is answered OKAY and changes nothing.
Reserved bits read 0 and ignore writes.
Entries of client or tributary numbers at or above ``CLIENTS``, and offsets between the listed registers, answer ERROR.

============== ============== ====== ============ =================================================================
offset         name           access reset        fields
============== ============== ====== ============ =================================================================
000            ID             RO     53525331     block identifier
004            CONTROL        RW     00000003     [0] ingress enable, [1] egress enable
008            BAD_IDS        RC     0            [15:0] ingress words with an ID at or above CLIENTS, [31:16] such requests; a read clears both
00C            SIZE           RO     CLIENTS      [5:0] number of clients and tributaries
100 + 4c       WEIGHT c       RW     1            [7:0] weight of client c, 0 to 255
200 + 4c       REGION c       RW     see below    [7:0] base row, [15:8] last row of client c's queue
300 + 4t       INGRESS_MAP t  RW     t + 100      [4:0] client of ingress tributary t, [8] active
380 + 4c       EGRESS_MAP c   RW     c            [4:0] egress tributary of client c
400 + 4t       CHEC_ERRORS t  RC     0            [15:0] cHEC errors of ingress tributary t in presync and sync
480 + 4t       THEC_ERRORS t  RC     0            [15:0] type header errors of ingress tributary t
500 + 4c       DROPS c        RC     0            [15:0] packets refused by client c's queue
580 + 4t       SYNC_STATE t   RO     0            [1:0] 0 hunt, 1 presync, 2 sync
============== ============== ====== ============ =================================================================

The reset value of REGION c gives each client floor(256 / CLIENTS) rows, 12 at 20 clients: base row 12c and last row 12c + 11.
Rows 240 to 255 then belong to no client.

A region must have its base row at or below its last row and must not overlap another client's region.
A map entry must name a client or tributary below ``CLIENTS``.
The register stores whatever is written, and the outcome of a value outside these rules is not specified.

A write acts in the line domain before its OKAY.
An event is counted within 16 line cycles of its word or request, a refused packet within 16 line cycles of its last word, or of the word at which it is refused when that comes first.
Counter reads and increments can meet in one cycle.
The read returns the value before the increment and the counter is left at the count of that cycle's events, so no event is lost.

Collisions
----------

The following requests can meet on one register, queue or tributary.
The outcome is fixed unless the table says that it is free.

========================================== ==================================================================================
requests that meet                         outcome
========================================== ==================================================================================
counter read and counter increment         the read returns the value before the increment, and the counter is left at the count of that cycle's events
REGION c write and client c's traffic      allowed only while client c's queue is empty and no active ingress tributary maps to it; otherwise the queue's contents are undefined until it next empties
INGRESS_MAP t write and traffic on t       a packet belongs to the client that the entry names when the word that completes its type header is taken, so a packet near the write can go to either client (free)
two ingress tributaries on one client      a packet that starts while the other tributary has a packet open on the client (a refused packet is not open) is dropped and counted; packets are queued in the order in which they start
map change within one ingress word         when the tributary's previous packet was accepted by another client and ends in the ingress word in which the packet starts, the packet is dropped and counted against its client
EGRESS_MAP c write with packets granted    client c is not granted again until every word of its packets granted to the old tributary has been fetched; up to six of its packets can wait for the old tributary and leave only on that tributary, which must stay in the calendar until they have left
WEIGHT write and a decision                the new weight reaches the scheduler within 32 scheduler cycles; which decisions in between use the old weight is free
CONTROL write and traffic                  the enable acts on whole frames at egress and on whole words at ingress; which word or frame is the first affected is free
clients of one egress tributary            weighted fair queuing order, ties to the lower client number
requests for one tributary back to back    consecutive pieces of its stream, in request order
ingress and egress on one queue            a word is never overwritten before it has been fetched; a packet that does not fit is dropped
AHB transfer and line reset                ERROR, or OKAY within three fabric cycles of the edge of the reset (free)
AHB transfer and fabric reset              no response; a write may or may not take effect (free)
========================================== ==================================================================================
