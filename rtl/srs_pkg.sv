package srs_pkg;

  // sizing
  localparam int CLIENTS = 20;
  localparam int TRIBS = CLIENTS;
  localparam int ID_BITS = 5;
  localparam int WORD_BITS = 128;
  localparam int WORD_BYTES = 16;
  localparam int LENGTH_BITS = 11;
  localparam int ROW_BITS = 8;
  localparam int BANKS = 8;
  localparam int WEIGHT_BITS = 8;

  // egress next-packet slots and prefetched words of each tributary
  localparam int SLOTS = 4;
  localparam int SLOT_COUNT_BITS = 3;
  localparam int RING = 12;
  localparam int RING_BITS = $clog2(RING);
  localparam int FETCH_TAG_BITS = RING_BITS + 2;

  // encapsulator fetches not yet started in a bank, at most one read queue's depth
  localparam int FETCH_LIMIT = 12;
  localparam int FETCH_COUNT_BITS = $clog2(FETCH_LIMIT) + 1;

  // packet and frame limits
  localparam int MIN_PACKET_BYTES = 64;
  localparam int MAX_PACKET_BYTES = 1536;
  localparam int CORE_HEADER_BYTES = 4;
  localparam int TYPE_HEADER_BYTES = 4;

  // egress request to data, in line cycles
  localparam int EGRESS_LATENCY = 12;

  // GFP constants
  localparam logic [31:0] CORE_HEADER_SCRAMBLE = 32'hB6AB_31E0;
  localparam logic [15:0] CLIENT_DATA_TYPE = 16'h0001;
  localparam int SCRAMBLER_BITS = 43;

  // sync states
  localparam logic [1:0] STATE_HUNT = 2'd0;
  localparam logic [1:0] STATE_PRESYNC = 2'd1;
  localparam logic [1:0] STATE_SYNC = 2'd2;

  // place in a tributary's ring of prefetched words, a few places on
  function automatic logic [RING_BITS-1:0] ring_step(input logic [RING_BITS-1:0] place, input logic [1:0] count);
    logic [RING_BITS:0] sum;
    sum = {1'b0, place} + (RING_BITS+1)'(count);
    return (sum >= (RING_BITS+1)'(RING)) ? RING_BITS'(sum - (RING_BITS+1)'(RING)) : RING_BITS'(sum);
  endfunction

  // places from one ring place back to an earlier one
  function automatic logic [RING_BITS-1:0] ring_distance(input logic [RING_BITS-1:0] later, input logic [RING_BITS-1:0] earlier);
    return (later >= earlier) ? later - earlier : RING_BITS'((RING_BITS+1)'(later) + (RING_BITS+1)'(RING) - (RING_BITS+1)'(earlier));
  endfunction

  // CRC-16, x^16 + x^12 + x^5 + 1, zero preset, most significant bit first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = next[15] ^ data[bit_index];
      next = {next[14:0], 1'b0};
      if (feedback) begin
        next = next ^ 16'h1021;
      end
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_field(input logic [15:0] field);
    return crc16_byte(crc16_byte(16'h0000, field[15:8]), field[7:0]);
  endfunction

endpackage
