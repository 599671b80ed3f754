module srs_encapsulator
  import srs_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            queue_phase,
  input  logic [1:0]                      sched_phase,
  input  logic                            scan_en,
  input  logic                            egress_enable,
  input  logic                            req_valid,
  input  logic [ID_BITS-1:0]              req_trib,
  output logic                            out_valid,
  output logic [ID_BITS-1:0]              out_trib,
  output logic [WORD_BITS-1:0]            out_data,
  input  logic                            grant_toggle,
  input  logic [ID_BITS-1:0]              grant_client,
  input  logic [ID_BITS-1:0]              grant_trib,
  input  logic [LENGTH_BITS-1:0]          grant_length,
  output logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] slot_taken,
  output logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0] packet_fetched,
  output logic [3:0]                      fetch_valid,
  output logic [3:0][ID_BITS-1:0]         fetch_client,
  output logic [3:0][ID_BITS-1:0]         fetch_trib,
  output logic [3:0][FETCH_TAG_BITS-1:0]  fetch_tag,
  output logic [TRIBS-1:0]                urgent_tribs,
  input  logic [FETCH_COUNT_BITS-1:0]     fetch_started,
  input  logic [1:0]                      word_valid,
  input  logic [1:0][ID_BITS-1:0]         word_client,
  input  logic [1:0][ID_BITS-1:0]         word_trib,
  input  logic [1:0][FETCH_TAG_BITS-1:0]  word_tag,
  input  logic [1:0][WORD_BITS-1:0]       word_data,
  output logic                            bad_id
);

  localparam logic [31:0] TYPE_HEADER = {CLIENT_DATA_TYPE, crc16_field(CLIENT_DATA_TYPE)};
  localparam int LEFT_BITS = 12;
  localparam int STATE_BITS = SCRAMBLER_BITS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // byte select codes of the compacted payload
  localparam logic [1:0] PAYLOAD_TYPE = 2'd0;
  localparam logic [1:0] PAYLOAD_PACKET = 2'd1;
  localparam logic [1:0] PAYLOAD_FIRST = 2'd2;

  // byte select codes of the line word
  localparam logic [1:0] LINE_OLD = 2'd0;
  localparam logic [1:0] LINE_NEW = 2'd1;
  localparam logic [1:0] LINE_CORE = 2'd2;
  localparam logic [1:0] LINE_IDLE = 2'd3;

  // prefetched words and their fetches
  logic [TRIBS-1:0][SLOTS-1:0][LENGTH_BITS-1:0] slot_length;
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] fetch_count;
  logic [TRIBS-1:0][RING-1:0] held;
  logic [TRIBS-1:0][RING-1:0] urgent_fetched;
  logic [TRIBS-1:0][RING-1:0] arrive_entry;
  logic [TRIBS-1:0][RING-1:0] arrive_generation;
  logic [1:0][WORD_BITS-1:0] fill_data;
  logic [TRIBS-1:0][RING-1:0] fill_entry;
  logic [TRIBS-1:0][RING-1:0] fill_lane;
  logic [TRIBS-1:0][RING-1:0] fill_generation;
  logic [TRIBS-1:0][RING_BITS:0] allocated;
  logic [WORD_BITS-1:0] body_word;
  logic [WORD_BITS-1:0] first_word;
  logic body_hit;
  logic first_hit;

  // stream position of each tributary
  logic [TRIBS-1:0][LEFT_BITS-1:0] frame_left;
  logic [TRIBS-1:0] frame_data;
  logic [TRIBS-1:0][2:0] header_pending;
  logic [TRIBS-1:0][4:0] remainder_count;
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] taken_count;
  logic [TRIBS-1:0][1:0] freed_ahead;
  logic [TRIBS-1:0][1:0][LENGTH_BITS-1:0] freed_length;
  logic [TRIBS-1:0][RING_BITS-1:0] read_index;
  logic [TRIBS-1:0][LENGTH_BITS-1:0] frame_length;

  // scrambler state, oldest bit first
  logic [TRIBS-1:0][STATE_BITS-1:0] scrambler;


  // stage 1: request from the pins
  logic s1_valid;
  logic [ID_BITS-1:0] s1_trib;
  logic s1_bad;
  logic [ID_BITS-1:0] s1_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_trib <= '0;
    end else begin
      s1_valid <= req_valid;
      s1_trib <= req_trib;
    end
  end

  assign s1_bad = ({1'b0, s1_trib} >= 6'(CLIENTS));
  assign s1_index = s1_bad ? '0 : s1_trib;

  // requests in stages 1 and 2, one-hot, for the fetch deadlines
  logic [TRIBS-1:0] s1_select;
  logic [TRIBS-1:0] s2_select;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      s1_select[trib] = s1_valid && (s1_trib == ID_BITS'(trib));
    end
  end

  // The head packet's length is taken from its head register once its slot
  // is freed, and from its slot before. A frame is never shorter than four
  // words, so no take of the tributary is in flight when its next take is
  // decided.
  logic [TRIBS-1:0][LENGTH_BITS-1:0] head_value;
  logic [LENGTH_BITS-1:0] s1_head_length;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      if (freed_ahead[trib] != 2'd0) begin
        head_value[trib] = freed_length[trib][taken_count[trib][0]];
      end else begin
        head_value[trib] = slot_length[trib][taken_count[trib][SLOT_BITS-1:0]];
      end
    end
  end

  assign s1_head_length = head_value[s1_index];

  // A frame can start at each of the first four places from the read index
  // once the word there is held and the next word is held or was fetched
  // under a request. A fetch made for an idle ring waits in its read channel
  // behind the fetches of requested rings, so its word can come too late for
  // a tributary requested in every cycle. No frame starts either while a word
  // in the first NEAR places waits on a fetch that is not noted as urgent:
  // such a fetch can wait behind urgent reads and bank writes for any number
  // of queue cycles, while a noted one returns within the bound of the
  // urgent set (specification, Encapsulator).
  localparam int NEAR = 6;
  logic [4:0] s1_held;
  logic [4:0] s1_urgent;
  logic [NEAR-1:0] s1_doubtful;
  logic [3:0] s1_ahead;
  logic [TRIBS-1:0] settled;
  logic [TRIBS-1:0] in_frame;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      in_frame[trib] = frame_left[trib] != '0;
    end
  end

  always_comb begin
    for (int place = 0; place < 5; place++) begin
      logic [RING_BITS:0] sum;
      logic [RING_BITS-1:0] index;
      sum = (RING_BITS+1)'(read_index[s1_index]) + (RING_BITS+1)'(place);
      index = (sum >= (RING_BITS+1)'(RING)) ? RING_BITS'(sum - (RING_BITS+1)'(RING)) : RING_BITS'(sum);
      s1_held[place] = held[s1_index][index] && allocated[s1_index] > (RING_BITS+1)'(place);
      s1_urgent[place] = urgent_fetched[s1_index][index] || allocated[s1_index] <= (RING_BITS+1)'(place);
    end
    for (int place = 0; place < NEAR; place++) begin
      logic [RING_BITS:0] sum;
      logic [RING_BITS-1:0] index;
      sum = (RING_BITS+1)'(read_index[s1_index]) + (RING_BITS+1)'(place);
      index = (sum >= (RING_BITS+1)'(RING)) ? RING_BITS'(sum - (RING_BITS+1)'(RING)) : RING_BITS'(sum);
      s1_doubtful[place] = allocated[s1_index] > (RING_BITS+1)'(place) && !held[s1_index][index]
                        && !urgent_fetched[s1_index][index];
    end
    for (int place = 0; place < 4; place++) begin
      s1_ahead[place] = s1_held[place] && (s1_held[place + 1] || s1_urgent[place + 1]) && settled[s1_index]
                     && s1_doubtful == '0;
    end
  end

  // stage 2 registers
  logic s2_valid;
  logic s2_bad;
  logic s2_enable;
  logic s2_bypass;
  logic s2_bypass_older;
  logic [ID_BITS-1:0] s2_trib;
  logic [LEFT_BITS-1:0] s2_left;
  logic s2_data;
  logic [2:0] s2_pending;
  logic [4:0] s2_remainder;
  logic [SLOT_COUNT_BITS-1:0] s2_taken;
  logic [RING_BITS-1:0] s2_read_index;
  logic [LENGTH_BITS-1:0] s2_length;
  logic [LENGTH_BITS-1:0] s2_head_length;
  logic [LEFT_BITS-1:0] s2_head_left;
  logic [3:0] s2_ahead;

  // stage 3 registers, the new stream position among them
  logic s3_valid;
  logic s3_bad;
  logic [ID_BITS-1:0] s3_trib;
  logic [LEFT_BITS-1:0] s3_left_next;
  logic s3_data_next;
  logic [2:0] s3_pending_next;
  logic [4:0] s3_remainder_next;
  logic [SLOT_COUNT_BITS-1:0] s3_taken_next;
  logic [RING_BITS-1:0] s3_read_index_next;
  logic [LENGTH_BITS-1:0] s3_length_next;
  logic [RING_BITS-1:0] s3_read_index;
  logic s3_take;
  logic s3_consume;
  logic s3_boundary;
  logic [3:0] s3_offset;
  logic s3_data;
  logic [2:0] s3_pending;
  logic [4:0] s3_remainder;
  logic [4:0] s3_packet_bytes;
  logic [LENGTH_BITS-1:0] s3_header_length;
  logic [TRIBS-1:0] s3_select;

  // stage 4 copy of the stream position, for the older bypass
  logic s4_valid;
  logic s4_bad;
  logic [ID_BITS-1:0] s4_trib;
  logic [LEFT_BITS-1:0] s4_left_next;
  logic s4_data_next;
  logic [2:0] s4_pending_next;
  logic [4:0] s4_remainder_next;
  logic [SLOT_COUNT_BITS-1:0] s4_taken_next;
  logic [RING_BITS-1:0] s4_read_index_next;
  logic [LENGTH_BITS-1:0] s4_length_next;
  logic s4_take;
  logic s4_consume;

  logic s2_go;
  logic s3_go;

  assign s2_go = s2_valid && !s2_bad;
  assign s3_go = s3_valid && !s3_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_bad <= 1'b0;
      s2_enable <= 1'b0;
      s2_bypass <= 1'b0;
      s2_bypass_older <= 1'b0;
      s2_trib <= '0;
      s2_left <= '0;
      s2_data <= 1'b0;
      s2_pending <= '0;
      s2_remainder <= '0;
      s2_taken <= '0;
      s2_read_index <= '0;
      s2_length <= '0;
      s2_head_length <= '0;
      s2_head_left <= '0;
      s2_ahead <= '0;
      s2_select <= '0;
      bad_id <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_bad <= s1_bad;
      s2_enable <= egress_enable;
      s2_bypass <= s1_valid && !s1_bad && s2_go && (s1_trib == s2_trib);
      s2_bypass_older <= s1_valid && !s1_bad && s3_go && (s1_trib == s3_trib);
      s2_trib <= s1_trib;
      s2_left <= frame_left[s1_index];
      s2_data <= frame_data[s1_index];
      s2_pending <= header_pending[s1_index];
      s2_remainder <= remainder_count[s1_index];
      s2_taken <= taken_count[s1_index];
      s2_read_index <= read_index[s1_index];
      s2_length <= frame_length[s1_index];
      s2_head_length <= s1_head_length;
      s2_head_left <= LEFT_BITS'(s1_head_length) - LEFT_BITS'(8);
      s2_ahead <= s1_ahead;
      s2_select <= s1_select;
      bad_id <= s1_valid && s1_bad;
    end
  end

  // stage 2: stream position, one cycle with bypasses from the two newer results
  logic [LEFT_BITS-1:0] cur_left;
  logic cur_data;
  logic [2:0] cur_pending;
  logic [4:0] cur_remainder;
  logic [SLOT_COUNT_BITS-1:0] cur_taken;
  logic [RING_BITS-1:0] cur_read_index;
  logic [RING_BITS-1:0] behind;
  logic [LENGTH_BITS-1:0] cur_length;
  logic [RING_BITS:0] first_place;
  logic ready;
  logic boundary;
  logic [3:0] offset;
  logic [4:0] segment_bytes;
  logic [4:0] packet_bytes;
  logic consume;
  logic take;
  logic [LENGTH_BITS-1:0] head_length;
  logic [LEFT_BITS-1:0] left_next;
  logic data_next;
  logic [2:0] pending_next;
  logic [4:0] remainder_next;
  logic [SLOT_COUNT_BITS-1:0] taken_next;
  logic [RING_BITS-1:0] read_index_next;
  logic [LENGTH_BITS-1:0] length_next;

  always_comb begin
    if (s2_bypass) begin
      cur_left = s3_left_next;
      cur_data = s3_data_next;
      cur_pending = s3_pending_next;
      cur_remainder = s3_remainder_next;
      cur_taken = s3_taken_next;
      cur_read_index = s3_read_index_next;
      behind = ring_distance(s3_read_index_next, s2_read_index);
      cur_length = s3_length_next;
    end else if (s2_bypass_older) begin
      cur_left = s4_left_next;
      cur_data = s4_data_next;
      cur_pending = s4_pending_next;
      cur_remainder = s4_remainder_next;
      cur_taken = s4_taken_next;
      cur_read_index = s4_read_index_next;
      behind = ring_distance(s4_read_index_next, s2_read_index);
      cur_length = s4_length_next;
    end else begin
      cur_left = s2_left;
      cur_data = s2_data;
      cur_pending = s2_pending;
      cur_remainder = s2_remainder;
      cur_taken = s2_taken;
      cur_read_index = s2_read_index;
      behind = '0;
      cur_length = s2_length;
    end

    // bytes of the current frame in this word
    boundary = (cur_left[LEFT_BITS-1:4] == '0);
    offset = cur_left[3:0];
    segment_bytes = boundary ? {1'b0, offset} : 5'd16;
    packet_bytes = cur_data ? segment_bytes - {2'b00, cur_pending} : 5'd0;
    consume = cur_data && (packet_bytes > cur_remainder);

    // The next frame starts at the boundary once its first words are ready as
    // sampled in stage 1. They follow the last word of this frame in the
    // ring, and the newer results in flight have moved the read index past
    // the sampled one. A frame is never shorter than four words, so no take
    // is in flight here.
    head_length = s2_head_length;
    first_place = {1'b0, behind} + (RING_BITS+1)'(consume);
    ready = (first_place < (RING_BITS+1)'(4)) && s2_ahead[first_place[1:0]];
    take = s2_enable && boundary && ready;

    if (take) begin
      left_next = s2_head_left + LEFT_BITS'(offset);
      data_next = 1'b1;
      pending_next = (offset > 4'd8) ? 3'(offset - 4'd8) : 3'd0;
      remainder_next = (offset < 4'd8) ? 5'd8 + 5'(offset) : 5'd16;
    end else if (boundary) begin
      left_next = LEFT_BITS'(offset[1:0]);
      data_next = 1'b0;
      pending_next = 3'd0;
      remainder_next = 5'd0;
    end else begin
      left_next = cur_left - LEFT_BITS'(16);
      data_next = cur_data;
      pending_next = 3'd0;
      remainder_next = cur_remainder + (consume ? 5'd16 : 5'd0) - packet_bytes;
    end

    taken_next = cur_taken + SLOT_COUNT_BITS'(take);
    length_next = take ? head_length : cur_length;

    read_index_next = ring_step(cur_read_index, 2'(consume) + 2'(take));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_bad <= 1'b0;
      s3_trib <= '0;
      s3_left_next <= '0;
      s3_data_next <= 1'b0;
      s3_pending_next <= '0;
      s3_remainder_next <= '0;
      s3_taken_next <= '0;
      s3_read_index_next <= '0;
      s3_length_next <= '0;
      s3_read_index <= '0;
      s3_take <= 1'b0;
      s3_consume <= 1'b0;
      s3_boundary <= 1'b0;
      s3_offset <= '0;
      s3_data <= 1'b0;
      s3_pending <= '0;
      s3_remainder <= '0;
      s3_packet_bytes <= '0;
      s3_header_length <= '0;
      s3_select <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_bad <= s2_bad;
      s3_trib <= s2_trib;
      s3_left_next <= left_next;
      s3_data_next <= data_next;
      s3_pending_next <= pending_next;
      s3_remainder_next <= remainder_next;
      s3_taken_next <= taken_next;
      s3_read_index_next <= read_index_next;
      s3_length_next <= length_next;
      s3_read_index <= cur_read_index;
      s3_take <= s2_go && take;
      s3_consume <= s2_go && consume;
      s3_boundary <= boundary;
      s3_offset <= offset;
      s3_data <= cur_data;
      s3_pending <= cur_pending;
      s3_remainder <= cur_remainder;
      s3_packet_bytes <= packet_bytes;
      s3_header_length <= length_next;
      s3_select <= s2_select;
    end
  end

  // stage 3: write the stream position, decode the reads of the prefetched words
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_left <= '0;
      frame_data <= '0;
      header_pending <= '0;
      remainder_count <= '0;
      taken_count <= '0;
      read_index <= '0;
      frame_length <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (s3_select[trib]) begin
          frame_left[trib] <= s3_left_next;
          frame_data[trib] <= s3_data_next;
          header_pending[trib] <= s3_pending_next;
          remainder_count[trib] <= s3_remainder_next;
          taken_count[trib] <= s3_taken_next;
          read_index[trib] <= s3_read_index_next;
          frame_length[trib] <= s3_length_next;
        end
      end
    end
  end

  // The slots of the two oldest packets whose frames have not started are
  // freed once those packets have been fetched whole, since the fetch reads
  // nothing more from them, and their lengths move to two head registers,
  // one for odd and one for even packet numbers. A tributary then holds six
  // packets besides the frame in progress, which covers the slot loop at the
  // line rate. The check runs in every cycle on the registered counts, and a
  // take moves the packet to check on by one.
  logic [TRIBS-1:0] head_frees;
  logic [TRIBS-1:0][1:0] freed_ahead_next;
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] free_index;
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] freed_next;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic take_now;
      logic [SLOT_COUNT_BITS-1:0] fetched_ahead;
      logic [2:0] whole;
      logic [1:0] checked;
      logic [1:0] kept;
      take_now = s3_select[trib] && s3_take;
      fetched_ahead = fetch_count[trib] - taken_count[trib];
      for (int k = 0; k < 3; k++) begin
        whole[k] = (fetched_ahead != '1) && (fetched_ahead > SLOT_COUNT_BITS'(k));
      end
      kept = (take_now && freed_ahead[trib] != 2'd0) ? freed_ahead[trib] - 2'd1 : freed_ahead[trib];
      checked = (take_now && freed_ahead[trib] == 2'd0) ? 2'd1 : freed_ahead[trib];
      free_index[trib] = taken_count[trib] + SLOT_COUNT_BITS'(checked);
      head_frees[trib] = s2_enable && whole[checked] && kept != 2'd2;
      freed_ahead_next[trib] = kept + 2'(head_frees[trib]);
      freed_next[trib] = (s3_select[trib] ? s3_taken_next : taken_count[trib]) + SLOT_COUNT_BITS'(freed_ahead_next[trib]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_ahead <= '0;
      freed_length <= '0;
    end else begin
      freed_ahead <= freed_ahead_next;
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (head_frees[trib]) begin
          freed_length[trib][free_index[trib][0]] <= slot_length[trib][free_index[trib][SLOT_BITS-1:0]];
        end
      end
    end
  end

  // the scheduler's copy of the slot counts changes only at line edges on
  // which clk_sched does not rise, and holds there what the line edge before
  // a scheduler edge writes
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_taken <= '0;
    end else if (sched_phase != 2'd3) begin
      slot_taken <= freed_next;
    end
  end

  logic s4_boundary;
  logic [3:0] s4_offset;
  logic s4_data;
  logic [2:0] s4_pending;
  logic [4:0] s4_remainder;
  logic [4:0] s4_packet_bytes;
  logic [LENGTH_BITS-1:0] s4_header_length;
  logic [TRIBS-1:0] s4_read_trib;
  logic [RING-1:0] s4_body_entry;
  logic [RING-1:0] s4_first_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_bad <= 1'b0;
      s4_trib <= '0;
      s4_left_next <= '0;
      s4_data_next <= 1'b0;
      s4_pending_next <= '0;
      s4_remainder_next <= '0;
      s4_taken_next <= '0;
      s4_read_index_next <= '0;
      s4_length_next <= '0;
      s4_take <= 1'b0;
      s4_consume <= 1'b0;
      s4_boundary <= 1'b0;
      s4_offset <= '0;
      s4_data <= 1'b0;
      s4_pending <= '0;
      s4_remainder <= '0;
      s4_packet_bytes <= '0;
      s4_header_length <= '0;
      s4_read_trib <= '0;
      s4_body_entry <= '0;
      s4_first_entry <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_bad <= s3_bad;
      s4_trib <= s3_trib;
      s4_left_next <= s3_left_next;
      s4_data_next <= s3_data_next;
      s4_pending_next <= s3_pending_next;
      s4_remainder_next <= s3_remainder_next;
      s4_taken_next <= s3_taken_next;
      s4_read_index_next <= s3_read_index_next;
      s4_length_next <= s3_length_next;
      s4_take <= s3_take;
      s4_consume <= s3_consume;
      s4_boundary <= s3_boundary;
      s4_offset <= s3_offset;
      s4_data <= s3_data;
      s4_pending <= s3_pending;
      s4_remainder <= s3_remainder;
      s4_packet_bytes <= s3_packet_bytes;
      s4_header_length <= s3_header_length;
      s4_read_trib <= s3_select;
      s4_body_entry <= RING'(1) << s3_read_index;
      s4_first_entry <= RING'(1) << ring_step(s3_read_index, 2'(s3_consume));
    end
  end

  // words read out of each ring in stage 3, for the refills
  logic [TRIBS-1:0][1:0] s3_consumed;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      s3_consumed[trib] = s3_select[trib] ? 2'(s3_consume) + 2'(s3_take) : 2'd0;
    end
  end

  // stages 5 and 6: delay, so that the prefetched words are read as late as
  // the fixed latency allows and every refill has two more cycles
  logic s5_valid;
  logic s5_bad;
  logic [ID_BITS-1:0] s5_trib;
  logic s5_take;
  logic s5_consume;
  logic s5_boundary;
  logic [3:0] s5_offset;
  logic s5_data;
  logic [2:0] s5_pending;
  logic [4:0] s5_remainder;
  logic [4:0] s5_packet_bytes;
  logic [LENGTH_BITS-1:0] s5_header_length;
  logic [TRIBS-1:0] s5_read_trib;
  logic [RING-1:0] s5_body_entry;
  logic [RING-1:0] s5_first_entry;
  logic s6_valid;
  logic s6_bad;
  logic [ID_BITS-1:0] s6_trib;
  logic s6_take;
  logic s6_consume;
  logic s6_boundary;
  logic [3:0] s6_offset;
  logic s6_data;
  logic [2:0] s6_pending;
  logic [4:0] s6_remainder;
  logic [4:0] s6_packet_bytes;
  logic [LENGTH_BITS-1:0] s6_header_length;
  logic [TRIBS-1:0] s6_read_trib;
  logic [RING-1:0] s6_body_entry;
  logic [RING-1:0] s6_first_entry;
  logic s7_take;
  logic s7_consume;
  logic [RING-1:0] s7_body_entry;
  logic [RING-1:0] s7_first_entry;
  logic s5_go;

  assign s5_go = s5_valid && !s5_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s5_bad <= 1'b0;
      s5_trib <= '0;
      s5_take <= 1'b0;
      s5_consume <= 1'b0;
      s5_boundary <= 1'b0;
      s5_offset <= '0;
      s5_data <= 1'b0;
      s5_pending <= '0;
      s5_remainder <= '0;
      s5_packet_bytes <= '0;
      s5_header_length <= '0;
      s5_read_trib <= '0;
      s5_body_entry <= '0;
      s5_first_entry <= '0;
      s6_valid <= 1'b0;
      s6_bad <= 1'b0;
      s6_trib <= '0;
      s6_take <= 1'b0;
      s6_consume <= 1'b0;
      s6_boundary <= 1'b0;
      s6_offset <= '0;
      s6_data <= 1'b0;
      s6_pending <= '0;
      s6_remainder <= '0;
      s6_packet_bytes <= '0;
      s6_header_length <= '0;
      s6_read_trib <= '0;
      s6_body_entry <= '0;
      s6_first_entry <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_bad <= s4_bad;
      s5_trib <= s4_trib;
      s5_take <= s4_take;
      s5_consume <= s4_consume;
      s5_boundary <= s4_boundary;
      s5_offset <= s4_offset;
      s5_data <= s4_data;
      s5_pending <= s4_pending;
      s5_remainder <= s4_remainder;
      s5_packet_bytes <= s4_packet_bytes;
      s5_header_length <= s4_header_length;
      s5_read_trib <= s4_read_trib;
      s5_body_entry <= s4_body_entry;
      s5_first_entry <= s4_first_entry;
      s6_valid <= s5_valid;
      s6_bad <= s5_bad;
      s6_trib <= s5_trib;
      s6_take <= s5_take;
      s6_consume <= s5_consume;
      s6_boundary <= s5_boundary;
      s6_offset <= s5_offset;
      s6_data <= s5_data;
      s6_pending <= s5_pending;
      s6_remainder <= s5_remainder;
      s6_packet_bytes <= s5_packet_bytes;
      s6_header_length <= s5_header_length;
      s6_read_trib <= s5_read_trib;
      s6_body_entry <= s5_body_entry;
      s6_first_entry <= s5_first_entry;
    end
  end

  // fetches and grants
  srs_encapsulator_fetch u_fetch (
    .clk            (clk),
    .reset          (reset),
    .queue_phase    (queue_phase),
    .sched_phase    (sched_phase),
    .grant_toggle   (grant_toggle),
    .grant_client   (grant_client),
    .grant_trib     (grant_trib),
    .grant_length   (grant_length),
    .consumed       (s3_consumed),
    .requested      (s3_select),
    .requested_ahead ({s1_select, s2_select}),
    .filled         (arrive_entry),
    .filled_generation (arrive_generation),
    .in_frame       (in_frame),
    .settled        (settled),
    .slot_length    (slot_length),
    .fetch_count    (fetch_count),
    .held           (held),
    .urgent_fetched (urgent_fetched),
    .allocated      (allocated),
    .packet_fetched (packet_fetched),
    .fetch_valid    (fetch_valid),
    .fetch_client   (fetch_client),
    .fetch_trib     (fetch_trib),
    .fetch_tag      (fetch_tag),
    .urgent_tribs   (urgent_tribs),
    .fetch_started  (fetch_started)
  );

  // returned words, each written straight into the entry its tag names
  srs_encapsulator_fill u_fill (
    .clk         (clk),
    .reset       (reset),
    .word_valid  (word_valid),
    .word_client (word_client),
    .word_trib   (word_trib),
    .word_tag    (word_tag),
    .word_data   (word_data),
    .fill_data   (fill_data),
    .fill_entry  (fill_entry),
    .fill_lane   (fill_lane),
    .fill_generation (fill_generation),
    .arrive_entry    (arrive_entry),
    .arrive_generation (arrive_generation)
  );

  // prefetched words, copied in stage 6 and read in stage 7
  srs_encapsulator_store u_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill_data   (fill_data),
    .fill_entry  (fill_entry),
    .fill_lane   (fill_lane),
    .copy_trib   (s6_read_trib),
    .body_read   (s7_consume),
    .body_entry  (s7_body_entry),
    .first_read  (s7_take),
    .first_entry (s7_first_entry),
    .body_word   (body_word),
    .first_word  (first_word),
    .body_hit    (body_hit),
    .first_hit   (first_hit)
  );

  // remainders: the last queue word taken by each tributary
  logic remainder_write;
  logic [ID_BITS-1:0] remainder_write_trib;
  logic [137:0] remainder_write_word;
  // the spare bits of the third memory are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [137:0] remainder_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar part = 0; part < 3; part++) begin : g_remainder
    srs_sram_32x46_2p u_memory (
      .clk           (clk),
      .write_enable  (remainder_write),
      .write_address (remainder_write_trib),
      .write_data    (remainder_write_word[46*part +: 46]),
      .read_enable   (s5_go),
      .read_address  (s5_trib),
      .read_data     (remainder_read_word[46*part +: 46])
    );
  end

  // stage 6: the remainder arrives
  logic s7_valid;
  logic s7_bad;
  logic [ID_BITS-1:0] s7_trib;
  logic s7_boundary;
  logic [3:0] s7_offset;
  logic s7_data;
  logic [2:0] s7_pending;
  logic [4:0] s7_remainder;
  logic [4:0] s7_packet_bytes;
  logic [LENGTH_BITS-1:0] s7_header_length;
  logic [WORD_BITS-1:0] s7_memory_word;
  logic [3:0] s7_recent;

  // later stages that hold a newer remainder of the same tributary
  logic s8_valid;
  logic s8_bad;
  logic [ID_BITS-1:0] s8_trib;
  logic s9_valid;
  logic s9_bad;
  logic [ID_BITS-1:0] s9_trib;
  logic s10_valid;
  logic s10_bad;
  logic [ID_BITS-1:0] s10_trib;

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_valid <= 1'b0;
      s7_bad <= 1'b0;
      s7_trib <= '0;
      s7_take <= 1'b0;
      s7_consume <= 1'b0;
      s7_boundary <= 1'b0;
      s7_offset <= '0;
      s7_data <= 1'b0;
      s7_pending <= '0;
      s7_remainder <= '0;
      s7_packet_bytes <= '0;
      s7_header_length <= '0;
      s7_recent <= '0;
      s7_body_entry <= '0;
      s7_first_entry <= '0;
    end else begin
      s7_valid <= s6_valid;
      s7_bad <= s6_bad;
      s7_trib <= s6_trib;
      s7_take <= s6_take;
      s7_consume <= s6_consume;
      s7_boundary <= s6_boundary;
      s7_offset <= s6_offset;
      s7_data <= s6_data;
      s7_pending <= s6_pending;
      s7_remainder <= s6_remainder;
      s7_packet_bytes <= s6_packet_bytes;
      s7_header_length <= s6_header_length;
      s7_body_entry <= s6_body_entry;
      s7_first_entry <= s6_first_entry;
      s7_recent[0] <= s7_valid && !s7_bad && (s7_trib == s6_trib);
      s7_recent[1] <= s8_valid && !s8_bad && (s8_trib == s6_trib);
      s7_recent[2] <= s9_valid && !s9_bad && (s9_trib == s6_trib);
      s7_recent[3] <= s10_valid && !s10_bad && (s10_trib == s6_trib);
    end
  end

  always_ff @(posedge clk) begin
    s7_memory_word <= remainder_read_word[WORD_BITS-1:0];
  end

  // stage 7: read the prefetched words, resolve the remainder and plan the payload bytes
  always_ff @(posedge clk) begin
    if (!reset && s2_go && take) begin
      assert (!(s2_bypass && s3_take) && !(s2_bypass_older && s4_take))
        else $error("encapsulator starts two frames of tributary %0d within three words", s2_trib);
    end
  end

  // A missing word reads as zero bytes.
  always_ff @(posedge clk) begin
    if (!reset && s7_consume) begin
      assert (body_hit) else $error("encapsulator underrun on tributary %0d", s7_trib);
    end
    if (!reset && s7_take) begin
      assert (first_hit) else $error("encapsulator starts a frame without its first word on tributary %0d", s7_trib);
    end
  end

  logic [WORD_BITS-1:0] s8_old_word;
  logic [WORD_BITS-1:0] s8_body_word;
  logic [WORD_BITS-1:0] s8_first_word;
  logic s8_take;
  logic s8_consume;
  logic [WORD_BITS-1:0] s8_next_word;
  logic [WORD_BITS-1:0] s9_next_word;
  logic [WORD_BITS-1:0] s10_next_word;
  logic [WORD_BITS-1:0] s11_next_word;
  logic [WORD_BITS-1:0] old_word;
  logic [2:0] type_pending;
  logic [1:0] core_pending;
  logic [4:0] type_new;
  logic [4:0] first_bytes;
  logic [4:0] payload_bytes;
  logic [4:0] packet_shift;
  logic [3:0] first_shift;
  logic [1:0] type_shift_old;
  logic [1:0] type_shift_new;
  logic [15:0][1:0] payload_code;
  logic [15:0][1:0] payload_type_index;

  always_comb begin
    if (s7_recent[0]) begin
      old_word = s8_next_word;
    end else if (s7_recent[1]) begin
      old_word = s9_next_word;
    end else if (s7_recent[2]) begin
      old_word = s10_next_word;
    end else if (s7_recent[3]) begin
      old_word = s11_next_word;
    end else begin
      old_word = s7_memory_word;
    end
  end

  always_comb begin
    type_pending = (s7_data && s7_pending > 3'd4) ? 3'd4 : (s7_data ? s7_pending : 3'd0);
    core_pending = (s7_data && s7_pending > 3'd4) ? 2'(s7_pending - 3'd4) : 2'd0;
    if (!s7_take || s7_offset >= 4'd12) begin
      type_new = 5'd0;
    end else if (s7_offset <= 4'd8) begin
      type_new = 5'd4;
    end else begin
      type_new = 5'd12 - 5'(s7_offset);
    end
    first_bytes = (s7_take && s7_offset < 4'd8) ? 5'd8 - 5'(s7_offset) : 5'd0;
    payload_bytes = 5'(type_pending) + s7_packet_bytes + type_new + first_bytes;
    packet_shift = 5'd16 - s7_remainder - 5'(type_pending);
    first_shift = 4'(5'(type_pending) + s7_packet_bytes + 5'd4);
    type_shift_old = 2'(type_pending);
    type_shift_new = 2'(5'(type_pending) + s7_packet_bytes);
    for (int index = 0; index < 16; index++) begin
      if (5'(index) < 5'(type_pending)) begin
        payload_code[index] = PAYLOAD_TYPE;
        payload_type_index[index] = 2'(index) - type_shift_old;
      end else if (5'(index) < 5'(type_pending) + s7_packet_bytes) begin
        payload_code[index] = PAYLOAD_PACKET;
        payload_type_index[index] = 2'd0;
      end else if (5'(index) < 5'(type_pending) + s7_packet_bytes + type_new) begin
        payload_code[index] = PAYLOAD_TYPE;
        payload_type_index[index] = 2'(index) - type_shift_new;
      end else begin
        payload_code[index] = PAYLOAD_FIRST;
        payload_type_index[index] = 2'd0;
      end
    end
  end

  logic s8_boundary;
  logic [3:0] s8_offset;
  logic s8_data;
  logic [1:0] s8_core_pending;
  logic [LENGTH_BITS-1:0] s8_header_length;
  logic [4:0] s8_payload_bytes;
  logic [4:0] s8_packet_shift;
  logic [3:0] s8_first_shift;
  logic [15:0][1:0] s8_payload_code;
  logic [15:0][1:0] s8_payload_type_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      s8_valid <= 1'b0;
      s8_bad <= 1'b0;
      s8_trib <= '0;
      s8_take <= 1'b0;
      s8_consume <= 1'b0;
      s8_boundary <= 1'b0;
      s8_offset <= '0;
      s8_data <= 1'b0;
      s8_core_pending <= '0;
      s8_header_length <= '0;
      s8_payload_bytes <= '0;
      s8_packet_shift <= '0;
      s8_first_shift <= '0;
      s8_payload_code <= '0;
      s8_payload_type_index <= '0;
    end else begin
      s8_valid <= s7_valid;
      s8_bad <= s7_bad;
      s8_trib <= s7_trib;
      s8_take <= s7_take;
      s8_consume <= s7_consume;
      s8_boundary <= s7_boundary;
      s8_offset <= s7_offset;
      s8_data <= s7_data;
      s8_core_pending <= core_pending;
      s8_header_length <= s7_header_length;
      s8_payload_bytes <= payload_bytes;
      s8_packet_shift <= packet_shift;
      s8_first_shift <= first_shift;
      s8_payload_code <= payload_code;
      s8_payload_type_index <= payload_type_index;
    end
  end

  always_ff @(posedge clk) begin
    s8_old_word <= old_word;
    s8_body_word <= body_word;
    s8_first_word <= first_word;
    s9_next_word <= s8_next_word;
    s10_next_word <= s9_next_word;
    s11_next_word <= s10_next_word;
  end

  // stage 8: write back the remainder and gather the payload bytes
  logic [31:0][7:0] joined_bytes;
  logic [15:0][7:0] first_bytes_in;
  logic [15:0][7:0] payload;

  always_comb begin
    if (s8_take) begin
      s8_next_word = s8_first_word;
    end else if (s8_consume) begin
      s8_next_word = s8_body_word;
    end else begin
      s8_next_word = s8_old_word;
    end
  end

  // The remainder is written from stage 9 registers, a cycle after its
  // choice, because the choice fans out to every bit of three memories. A
  // request that reads the memory meanwhile takes the word from the stages
  // above.
  always_ff @(posedge clk) begin
    if (reset) begin
      remainder_write <= 1'b0;
      remainder_write_trib <= '0;
    end else begin
      remainder_write <= s8_valid && !s8_bad && (s8_take || s8_consume);
      remainder_write_trib <= s8_trib;
    end
  end

  assign remainder_write_word = {10'd0, s9_next_word};

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      joined_bytes[31-index] = s8_old_word[WORD_BITS-1-8*index -: 8];
      joined_bytes[15-index] = s8_body_word[WORD_BITS-1-8*index -: 8];
      first_bytes_in[15-index] = s8_first_word[WORD_BITS-1-8*index -: 8];
    end
    for (int index = 0; index < 16; index++) begin
      case (s8_payload_code[index])
        PAYLOAD_TYPE: payload[15-index] = TYPE_HEADER[31-8*s8_payload_type_index[index] -: 8];
        PAYLOAD_PACKET: payload[15-index] = joined_bytes[5'd31 - 5'(5'(index) + s8_packet_shift)];
        default: payload[15-index] = first_bytes_in[4'd15 - 4'(4'(index) - s8_first_shift)];
      endcase
    end
  end

  // stage 9 registers
  logic [LENGTH_BITS-1:0] s9_header_length;
  logic [16:0] s9_payload_select;
  logic [15:0][7:0] s9_payload;
  logic s9_take;
  logic s9_boundary;
  logic [3:0] s9_offset;
  logic s9_data;
  logic [1:0] s9_core_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      s9_valid <= 1'b0;
      s9_bad <= 1'b0;
      s9_trib <= '0;
      s9_header_length <= '0;
      s9_payload_select <= '0;
      s9_take <= 1'b0;
      s9_boundary <= 1'b0;
      s9_offset <= '0;
      s9_data <= 1'b0;
      s9_core_pending <= '0;
    end else begin
      s9_valid <= s8_valid;
      s9_bad <= s8_bad;
      s9_trib <= s8_trib;
      s9_header_length <= s8_header_length;
      for (int bytes = 0; bytes <= 16; bytes++) begin
        s9_payload_select[bytes] <= (s8_payload_bytes == 5'(bytes));
      end
      s9_take <= s8_take;
      s9_boundary <= s8_boundary;
      s9_offset <= s8_offset;
      s9_data <= s8_data;
      s9_core_pending <= s8_core_pending;
    end
  end

  always_ff @(posedge clk) begin
    s9_payload <= payload;
  end

  // stage 9: scramble against a zero state, read the tributary state, plan the line bytes
  logic [127:0] payload_sequence;
  logic [127:0] zero_state_sequence;
  logic [STATE_BITS+127:0] zero_state_extended;
  logic [STATE_BITS-1:0] zero_state_next;
  logic [15:0][1:0] line_code;
  logic [15:0][1:0] line_index;
  logic [3:0] new_shift;
  logic [ID_BITS-1:0] s9_index;

  assign s9_index = s9_bad ? '0 : s9_trib;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      payload_sequence[bit_index] = s9_payload[15 - bit_index / 8][7 - bit_index % 8];
    end
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      zero_state_sequence[bit_index] = payload_sequence[bit_index];
      if (bit_index >= STATE_BITS) begin
        zero_state_sequence[bit_index] = zero_state_sequence[bit_index] ^ payload_sequence[bit_index - STATE_BITS];
      end
      if (bit_index >= 2 * STATE_BITS) begin
        zero_state_sequence[bit_index] = zero_state_sequence[bit_index] ^ payload_sequence[bit_index - 2 * STATE_BITS];
      end
    end
    zero_state_extended = {zero_state_sequence, {STATE_BITS{1'b0}}};
    zero_state_next = '0;
    for (int bytes = 0; bytes <= 16; bytes++) begin
      zero_state_next = zero_state_next | ({STATE_BITS{s9_payload_select[bytes]}} & zero_state_extended[8*bytes +: STATE_BITS]);
    end
  end

  always_comb begin
    new_shift = 4'd4 + (s9_data ? 4'(s9_core_pending) : s9_offset);
    for (int index = 0; index < 16; index++) begin
      line_index[index] = 2'(4'(index) - s9_offset);
      if (s9_bad) begin
        line_code[index] = LINE_IDLE;
        line_index[index] = 2'(index);
      end else if (!s9_boundary || 4'(index) < s9_offset) begin
        if (!s9_data) begin
          line_code[index] = LINE_IDLE;
        end else if (2'(index) < s9_core_pending && index < 4) begin
          line_code[index] = LINE_CORE;
          line_index[index] = 2'(index) - s9_core_pending;
        end else begin
          line_code[index] = LINE_OLD;
        end
      end else if (s9_take) begin
        line_code[index] = (4'(index) - s9_offset < 4'd4) ? LINE_CORE : LINE_NEW;
      end else begin
        line_code[index] = LINE_IDLE;
      end
    end
  end

  logic s10_bypass;
  logic s10_bypass_older;
  logic [LENGTH_BITS-1:0] s10_header_length;
  logic [16:0] s10_payload_select;
  logic [127:0] s10_zero_state_sequence;
  logic [STATE_BITS-1:0] s10_zero_state_next;
  logic [STATE_BITS-1:0] s10_state;
  logic [15:0][1:0] s10_line_code;
  logic [15:0][1:0] s10_line_index;
  logic [1:0] s10_core_pending;
  logic [3:0] s10_new_shift;

  // scrambler state results
  logic s11_valid;
  logic s11_bad;
  logic [ID_BITS-1:0] s11_trib;
  logic [STATE_BITS-1:0] s11_state_next;
  logic [STATE_BITS-1:0] s12_state_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      s10_valid <= 1'b0;
      s10_bad <= 1'b0;
      s10_trib <= '0;
      s10_bypass <= 1'b0;
      s10_bypass_older <= 1'b0;
      s10_header_length <= '0;
      s10_payload_select <= '0;
      s10_zero_state_next <= '0;
      s10_state <= '0;
      s10_line_code <= '0;
      s10_line_index <= '0;
      s10_core_pending <= '0;
      s10_new_shift <= '0;
    end else begin
      s10_valid <= s9_valid;
      s10_bad <= s9_bad;
      s10_trib <= s9_trib;
      s10_bypass <= s9_valid && s10_valid && !s10_bad && (s9_trib == s10_trib);
      s10_bypass_older <= s9_valid && s11_valid && !s11_bad && (s9_trib == s11_trib);
      s10_header_length <= s9_header_length;
      s10_payload_select <= s9_payload_select;
      s10_zero_state_next <= zero_state_next;
      s10_state <= scrambler[s9_index];
      s10_line_code <= line_code;
      s10_line_index <= line_index;
      s10_core_pending <= s9_core_pending;
      s10_new_shift <= new_shift;
    end
  end

  always_ff @(posedge clk) begin
    s10_zero_state_sequence <= zero_state_sequence;
  end

  // stage 10: apply the tributary state, one cycle with bypasses
  // The state array is written from the stage 11 register to keep its write
  // decode out of the loop, so two newer results can be in flight.
  logic [STATE_BITS-1:0] state_in;
  logic [STATE_BITS-1:0] state_next;
  logic [2:0][STATE_BITS-1:0] state_rotated;
  logic [127:0] scrambled_sequence;
  logic [15:0] pli;
  logic [31:0] core_header;

  always_comb begin
    if (s10_bypass) begin
      state_in = s11_state_next;
    end else if (s10_bypass_older) begin
      state_in = s12_state_next;
    end else begin
      state_in = s10_state;
    end
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      scrambled_sequence[bit_index] = s10_zero_state_sequence[bit_index] ^ state_in[bit_index % STATE_BITS];
    end
    // The state moves by 8 bits a payload byte, one of 17 fixed rotations.
    // Each candidate is rotated before the bypass select to shorten the loop.
    state_rotated = '0;
    for (int bytes = 0; bytes <= 16; bytes++) begin
      for (int bit_index = 0; bit_index < STATE_BITS; bit_index++) begin
        state_rotated[0][bit_index] = state_rotated[0][bit_index]
                                    | (s10_payload_select[bytes] & s11_state_next[(8 * bytes + bit_index) % STATE_BITS]);
        state_rotated[1][bit_index] = state_rotated[1][bit_index]
                                    | (s10_payload_select[bytes] & s12_state_next[(8 * bytes + bit_index) % STATE_BITS]);
        state_rotated[2][bit_index] = state_rotated[2][bit_index]
                                    | (s10_payload_select[bytes] & s10_state[(8 * bytes + bit_index) % STATE_BITS]);
      end
    end
    if (s10_bypass) begin
      state_next = s10_zero_state_next ^ state_rotated[0];
    end else if (s10_bypass_older) begin
      state_next = s10_zero_state_next ^ state_rotated[1];
    end else begin
      state_next = s10_zero_state_next ^ state_rotated[2];
    end
    pli = 16'(s10_header_length) + 16'd4;
    core_header = {pli, crc16_field(pli)} ^ CORE_HEADER_SCRAMBLE;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scrambler <= '0;
    end else if (s11_valid && !s11_bad) begin
      scrambler[s11_trib] <= s11_state_next;
    end
  end

  logic [127:0] s11_scrambled_sequence;
  logic [31:0] s11_core_header;
  logic [15:0][1:0] s11_line_code;
  logic [15:0][1:0] s11_line_index;
  logic [3:0] s11_old_select;
  logic [15:0] s11_new_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      s11_valid <= 1'b0;
      s11_bad <= 1'b0;
      s11_trib <= '0;
      s11_state_next <= '0;
      s12_state_next <= '0;
      s11_core_header <= '0;
      s11_line_code <= '0;
      s11_line_index <= '0;
      s11_old_select <= '0;
      s11_new_select <= '0;
    end else begin
      s11_valid <= s10_valid;
      s11_bad <= s10_bad;
      s11_trib <= s10_trib;
      s11_state_next <= state_next;
      s12_state_next <= s11_state_next;
      s11_core_header <= core_header;
      s11_line_code <= s10_line_code;
      s11_line_index <= s10_line_index;
      for (int shift = 0; shift < 4; shift++) begin
        s11_old_select[shift] <= (s10_core_pending == 2'(shift));
      end
      for (int shift = 0; shift < 16; shift++) begin
        s11_new_select[shift] <= (s10_new_shift == 4'(shift));
      end
    end
  end

  always_ff @(posedge clk) begin
    s11_scrambled_sequence <= scrambled_sequence;
  end

  // stage 11: place payload, core headers and idle frames on the line
  logic [15:0][7:0] scrambled_bytes;
  logic [15:0][7:0] old_bytes;
  logic [15:0][7:0] new_bytes;
  logic [15:0][7:0] line_bytes;
  logic [WORD_BITS-1:0] line_word;

  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      scrambled_bytes[15 - bit_index / 8][7 - bit_index % 8] = s11_scrambled_sequence[bit_index];
    end
    for (int index = 0; index < 16; index++) begin
      old_bytes[15-index] = '0;
      new_bytes[15-index] = '0;
      for (int shift = 0; shift < 4; shift++) begin
        old_bytes[15-index] = old_bytes[15-index] | ({8{s11_old_select[shift]}} & scrambled_bytes[4'd15 - 4'(index - shift)]);
      end
      for (int shift = 0; shift < 16; shift++) begin
        new_bytes[15-index] = new_bytes[15-index] | ({8{s11_new_select[shift]}} & scrambled_bytes[4'd15 - 4'(index - shift)]);
      end
    end
    for (int index = 0; index < 16; index++) begin
      case (s11_line_code[index])
        LINE_OLD: line_bytes[15-index] = old_bytes[15-index];
        LINE_NEW: line_bytes[15-index] = new_bytes[15-index];
        LINE_CORE: line_bytes[15-index] = s11_core_header[31-8*s11_line_index[index] -: 8];
        default: line_bytes[15-index] = CORE_HEADER_SCRAMBLE[31-8*s11_line_index[index] -: 8];
      endcase
    end
    line_word = line_bytes;
  end

  // output registers, 12 line cycles after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_trib <= '0;
    end else begin
      out_valid <= s11_valid;
      out_trib <= s11_trib;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= s11_valid ? line_word : '0;
  end

  // what the scheduler and queue domains read changes only between their edges
  assert property (@(posedge clk) disable iff (reset)
    sched_phase == 2'd3 |=> $stable(slot_taken) && $stable(packet_fetched))
    else $error("a count that the scheduler reads changed at a scheduler edge");

  assert property (@(posedge clk) disable iff (reset)
    !queue_phase |=> $stable(fetch_valid) && $stable(fetch_client) && $stable(fetch_trib) && $stable(fetch_tag)
                 && $stable(urgent_tribs))
    else $error("a fetch changed at a queue edge");

endmodule
