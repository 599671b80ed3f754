Salween-SRS interface
=====================

Salween-SRS has three data interfaces on ``clk_line`` (ingress, calendar request and egress data), an AHB-Lite slave on ``clk_fabric``, and the clock, reset and test pins.
No port is on a divided clock.
Every input is sampled by a register near its pin and every output comes from a register near its pin.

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
``scan_en``       1     in  ``clk_scan``   scan shift enable
``scan_in``       8     in  ``clk_scan``   scan chain inputs
``scan_out``      8     out ``clk_scan``   scan chain outputs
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
``ahb_hwdata``    32    in  ``clk_fabric`` write data
``ahb_hready``    1     in  ``clk_fabric`` previous transfer complete
``ahb_hreadyout`` 1     out ``clk_fabric`` transfer complete
``ahb_hresp``     1     out ``clk_fabric`` 1 for ERROR
``ahb_hrdata``    32    out ``clk_fabric`` read data
================= ===== === ============== =================================================

Ingress
-------

A word is taken in every cycle in which ``ing_valid`` is high.
Words of one tributary can arrive back to back, and the tributaries can interleave in any order.
Words are ignored while the line domain is in reset or the ingress is disabled (CONTROL bit 0), and words with an ID at or above ``CLIENTS`` are counted in BAD_IDS and discarded.

Calendar request and egress data
--------------------------------

A request in cycle n is answered in cycle n + 12 with ``egr_valid`` high, ``egr_trib`` equal to the requested ID, and the next 16 bytes of that tributary's GFP stream on ``egr_data``.
Requests come in any order, and one tributary can be requested in back-to-back cycles.
``egr_valid`` is low, and ``egr_data`` is zero, in every cycle that answers no request.
While the line domain is in reset, requests are not answered.
An ID at or above ``CLIENTS`` is answered with four idle frames and counted in BAD_IDS, and the stream of no tributary changes.
When the egress is disabled (CONTROL bit 1 clear), a frame in progress is finished, no new packet is started, and idle frames follow.

AHB-Lite
--------

Only 32-bit transfers (``ahb_hsize`` = 2) to a word-aligned address are accepted.
Other sizes and unmapped addresses end with a two-cycle ERROR response and change nothing.
Each access to a register is made in the line domain through the register bridge, so it takes several wait states.
While the line domain is in reset, a register access ends with an ERROR response and changes nothing.
The fabric side learns of the reset through a synchronizer, so an access that starts within three fabric cycles of the reset's assertion or release can see either state: it is done and answered OKAY, or it is not done and answered ERROR.
A fabric reset abandons the access in flight, leaves the core registers as they are, and holds new accesses in wait states until the line half of the bridge has finished the abandoned one.
The master must be idle while ``rst_fabric_n`` is low, and a transfer can start in the first fabric cycle after it rises.

Registers
---------

Offsets are byte addresses.
RW registers read back what was written, RO registers ignore writes, and RC registers are counters that saturate at FFFF and clear when read.
A write to an RO or RC register is answered OKAY and changes nothing.
Reserved bits read 0.
Entries of client or tributary numbers at or above ``CLIENTS``, and offsets between the listed registers, answer ERROR.

============== ============== ====== ============ =================================================================
offset         name           access reset        fields
============== ============== ====== ============ =================================================================
000            ID             RO     53525331     block identifier
004            CONTROL        RW     00000003     [0] ingress enable, [1] egress enable
008            BAD_IDS        RC     0            [15:0] ingress words with an ID at or above CLIENTS, [31:16] such requests
00C            SIZE           RO     CLIENTS      [5:0] number of clients and tributaries
100 + 4c       WEIGHT c       RW     1            [7:0] weight of client c, 0 to 255
200 + 4c       REGION c       RW     see below    [7:0] base row, [15:8] last row of client c's queue
300 + 4t       INGRESS_MAP t  RW     t + 100      [4:0] client of ingress tributary t, [8] active
380 + 4c       EGRESS_MAP c   RW     c            [4:0] egress tributary of client c
400 + 4t       CHEC_ERRORS t  RC     0            [15:0] cHEC errors of ingress tributary t in presync and sync
480 + 4t       THEC_ERRORS t  RC     0            [15:0] type header errors of ingress tributary t
500 + 4c       DROPS c        RC     0            [15:0] packets dropped on client c's queue
580 + 4t       SYNC_STATE t   RO     0            [1:0] 0 hunt, 1 presync, 2 sync
============== ============== ====== ============ =================================================================

The reset value of REGION c gives each client floor(256 / CLIENTS) rows: base row floor(256 / CLIENTS) x c, last row floor(256 / CLIENTS) x (c + 1) - 1.

DROPS counts every packet of 8 bytes or more that is refused for its length, for lack of room, because another tributary has a packet open on the same client, or at a change of its tributary's map entry as given below.
A frame with a PLI of 5 to 11 carries a packet shorter than 8 bytes, which the ingress discards without a count, as it does control frames.

Counter reads and increments can meet in one cycle.
The read returns the value before the increment and the counter is left at 1, so no event is lost.

A write to REGION c is allowed only while client c's queue is empty and no active ingress tributary maps to it.
Otherwise its queue contents are undefined until it next empties.

Maps can change during traffic.
A packet belongs to the client that its tributary's map entry names when its type header is checked.
When that client differs from the client of the tributary's previous packet and the previous packet ends in the same ingress word, the packet is dropped and counted against its client.
A client remapped to another egress tributary is not granted again until every word of its packets granted to the old tributary has been fetched.
Up to four of its packets can sit in the old tributary's slots, and they leave only on that tributary, so the old tributary must stay in the calendar until they have left.
