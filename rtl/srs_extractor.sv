module srs_extractor
  import srs_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               in_valid,
  input  logic [ID_BITS-1:0]                 in_trib,
  input  logic [WORD_BITS-1:0]               in_data,
  input  logic [WORD_BYTES-1:0]              in_payload,
  input  logic [WORD_BYTES-1:0]              in_start,
  input  logic [15:0]                        in_pli,
  input  logic [TRIBS-1:0][ID_BITS-1:0]      ingress_client,
  input  logic [TRIBS-1:0]                   ingress_active,
  output logic [2:0]                         out_valid,
  output logic [2:0]                         out_length,
  output logic [2:0]                         out_last,
  output logic [ID_BITS-1:0]                 out_trib,
  output logic [2:0][ID_BITS-1:0]            out_client,
  output logic [2:0][WORD_BITS-1:0]          out_data,
  output logic                               thec_error,
  output logic [ID_BITS-1:0]                 thec_trib
);

  localparam int COUNT_BITS = 5;
  localparam int RANK_BITS = 4;
  localparam int REMAINDER_BYTES = WORD_BYTES - 1;
  localparam int REMAINDER_BITS = 8 * REMAINDER_BYTES;
  localparam int MEMORY_BITS = 46;
  localparam int MEMORIES = 3;
  localparam int TYPE_BITS = 8 * TYPE_HEADER_BYTES;
  localparam int MAX_LENGTH = 2047;

  // the only type header accepted: type 0001 followed by its tHEC
  localparam logic [TYPE_BITS-1:0] TYPE_HEADER = {CLIENT_DATA_TYPE, crc16_field(CLIENT_DATA_TYPE)};

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_TYPE = 2'd1;
  localparam logic [1:0] PHASE_PACKET = 2'd2;

  function automatic logic [7:0] byte_of(input logic [WORD_BITS-1:0] word, input int index);
    return word[WORD_BITS-1-8*index -: 8];
  endfunction

  function automatic logic [LENGTH_BITS-1:0] saturate(input logic [15:0] length);
    return (length > 16'(MAX_LENGTH)) ? LENGTH_BITS'(MAX_LENGTH) : length[LENGTH_BITS-1:0];
  endfunction

  // byte positions of the payload
  logic [WORD_BYTES-1:0][RANK_BITS-1:0] gap_before;
  logic [COUNT_BITS-1:0] payload_count;
  logic [COUNT_BITS-1:0] lead_count;
  logic [RANK_BITS-1:0] start_rank;
  logic has_start;

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [WORD_BYTES-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int index = 0; index < WORD_BYTES; index++) begin
      total = total + COUNT_BITS'(bits[index]);
    end
    return total;
  endfunction

  always_comb begin
    logic [WORD_BYTES-1:0] run;
    logic [WORD_BYTES-1:0] before_start;
    for (int index = 0; index < WORD_BYTES; index++) begin
      logic [WORD_BYTES-1:0] below;
      below = (WORD_BYTES'(1) << index) - 1'b1;
      gap_before[index] = RANK_BITS'(count_ones(~in_payload & below));
      run[index] = &(in_payload | ~(below | (WORD_BYTES'(1) << index)));
      before_start[index] = !(|(in_start & (below | (WORD_BYTES'(1) << index))));
    end
    payload_count = count_ones(in_payload);
    lead_count = count_ones(run);
    start_rank = RANK_BITS'(count_ones(in_payload & before_start));
  end

  assign has_start = |in_start;

  // count stage
  logic count_valid;
  logic [ID_BITS-1:0] count_trib;
  logic [WORD_BITS-1:0] count_data;
  logic [WORD_BYTES-1:0] count_payload;
  logic [WORD_BYTES-1:0][RANK_BITS-1:0] count_gap;
  logic [COUNT_BITS-1:0] count_total;
  logic [COUNT_BITS-1:0] count_continue;
  logic count_has_start;
  logic [RANK_BITS-1:0] count_start_rank;
  logic [15:0] count_pli;
  logic [ID_BITS-1:0] count_client;
  logic count_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_trib <= in_trib;
    count_data <= in_data;
    count_payload <= in_payload;
    count_gap <= gap_before;
    count_total <= payload_count;
    count_continue <= in_start[0] ? '0 : lead_count;
    count_has_start <= has_start;
    count_start_rank <= start_rank;
    count_pli <= in_pli;
    count_client <= ingress_client[in_trib];
    count_active <= ingress_active[in_trib];
  end

  // payload bytes packed towards byte 0, one shift distance bit per level
  logic [4:0][WORD_BYTES-1:0][7:0] level_data;
  logic [3:0][WORD_BYTES-1:0] level_valid;
  logic [3:0][WORD_BYTES-1:0][RANK_BITS-1:0] level_gap;
  logic [WORD_BITS-1:0] packed_data;

  always_comb begin
    for (int index = 0; index < WORD_BYTES; index++) begin
      level_data[0][index] = byte_of(count_data, index);
      level_valid[0][index] = count_payload[index];
      level_gap[0][index] = count_gap[index];
    end
  end

  for (genvar level = 0; level < 4; level++) begin : g_pack
    for (genvar index = 0; index < WORD_BYTES; index++) begin : g_byte
      localparam int SOURCE = index + (1 << level);
      localparam int FROM = (SOURCE < WORD_BYTES) ? SOURCE : index;
      logic move;
      logic stay;

      if (SOURCE < WORD_BYTES) begin : g_move
        assign move = level_valid[level][SOURCE] && level_gap[level][SOURCE][level];
      end else begin : g_edge
        assign move = 1'b0;
      end

      assign stay = level_valid[level][index] && !level_gap[level][index][level];

      always_comb begin
        if (move) begin
          level_data[level+1][index] = level_data[level][FROM];
        end else if (stay) begin
          level_data[level+1][index] = level_data[level][index];
        end else begin
          level_data[level+1][index] = '0;
        end
      end

      if (level < 3) begin : g_next
        always_comb begin
          if (move) begin
            level_gap[level+1][index] = level_gap[level][FROM];
          end else if (stay) begin
            level_gap[level+1][index] = level_gap[level][index];
          end else begin
            level_gap[level+1][index] = '0;
          end
          level_valid[level+1][index] = move || stay;
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < WORD_BYTES; index++) begin
      packed_data[WORD_BITS-1-8*index -: 8] = level_data[4][index];
    end
  end

  // descrambler state, one entry per tributary
  logic [CLIENTS-1:0][SCRAMBLER_BITS-1:0] scrambler_q;

  // pack stage
  logic pack_valid;
  logic pack_same;
  logic [ID_BITS-1:0] pack_trib;
  logic [WORD_BITS-1:0] pack_data;
  logic [COUNT_BITS-1:0] pack_total;
  logic [COUNT_BITS-1:0] pack_continue;
  logic pack_has_start;
  logic [RANK_BITS-1:0] pack_start_rank;
  logic [15:0] pack_pli;
  logic [ID_BITS-1:0] pack_client;
  logic pack_active;
  logic [SCRAMBLER_BITS-1:0] pack_scrambler;

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_valid <= 1'b0;
      pack_same <= 1'b0;
    end else begin
      pack_valid <= count_valid;
      pack_same <= count_valid && pack_valid && (count_trib == pack_trib);
    end
  end

  always_ff @(posedge clk) begin
    pack_trib <= count_trib;
    pack_data <= packed_data;
    pack_total <= count_total;
    pack_continue <= count_continue;
    pack_has_start <= count_has_start;
    pack_start_rank <= count_start_rank;
    pack_pli <= count_pli;
    pack_client <= count_client;
    pack_active <= count_active;
    pack_scrambler <= scrambler_q[count_trib];
  end

  // descrambling: x^43 + 1 over the packed payload bytes
  logic [SCRAMBLER_BITS-1:0] last_scrambler;
  logic [SCRAMBLER_BITS-1:0] current_scrambler;
  logic [SCRAMBLER_BITS+WORD_BITS-1:0] received;
  logic [WORD_BITS-1:0] plain_word;
  logic [SCRAMBLER_BITS-1:0] next_scrambler;

  assign current_scrambler = pack_same ? last_scrambler : pack_scrambler;
  assign received = {current_scrambler, pack_data};
  assign plain_word = pack_data ^ received[SCRAMBLER_BITS+WORD_BITS-1:SCRAMBLER_BITS];

  always_comb begin
    next_scrambler = current_scrambler;
    for (int count = 1; count <= WORD_BYTES; count++) begin
      if (pack_total == COUNT_BITS'(count)) begin
        next_scrambler = received[SCRAMBLER_BITS+WORD_BITS-1-8*count -: SCRAMBLER_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      last_scrambler <= next_scrambler;
    end
  end

  for (genvar trib = 0; trib < CLIENTS; trib++) begin : g_scrambler
    logic scrambler_clock;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (pack_valid && pack_trib == ID_BITS'(trib))),
      .test_enable (scan_en),
      .gated_clk   (scrambler_clock)
    );

    logic [SCRAMBLER_BITS-1:0] scrambler;

    always_ff @(posedge scrambler_clock) begin
      if (reset) begin
        scrambler <= '0;
      end else begin
        scrambler <= next_scrambler;
      end
    end

    assign scrambler_q[trib] = scrambler;
  end

  // frame progress, one entry per tributary
  logic [CLIENTS-1:0][1:0] phase_q;
  logic [CLIENTS-1:0][1:0] type_count_q;
  logic [CLIENTS-1:0][TYPE_BITS-9:0] type_bytes_q;
  logic [CLIENTS-1:0][15:0] remaining_q;
  logic [CLIENTS-1:0][RANK_BITS-1:0] fill_q;
  logic [CLIENTS-1:0][ID_BITS-1:0] client_q;

  // plain stage
  logic plain_valid;
  logic plain_same;
  logic [ID_BITS-1:0] plain_trib;
  logic [WORD_BITS-1:0] plain_data;
  logic [COUNT_BITS-1:0] plain_total;
  logic [COUNT_BITS-1:0] plain_continue;
  logic plain_has_start;
  logic [RANK_BITS-1:0] plain_start_rank;
  logic [15:0] plain_pli;
  logic [ID_BITS-1:0] plain_client;
  logic plain_active;
  logic [1:0] read_phase;
  logic [1:0] read_type_count;
  logic [TYPE_BITS-9:0] read_type_bytes;
  logic [15:0] read_remaining;
  logic [RANK_BITS-1:0] read_fill;
  logic [ID_BITS-1:0] read_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      plain_valid <= 1'b0;
      plain_same <= 1'b0;
    end else begin
      plain_valid <= pack_valid;
      plain_same <= pack_valid && plain_valid && (pack_trib == plain_trib);
    end
  end

  always_ff @(posedge clk) begin
    plain_trib <= pack_trib;
    plain_data <= plain_word;
    plain_total <= pack_total;
    plain_continue <= pack_continue;
    plain_has_start <= pack_has_start;
    plain_start_rank <= pack_start_rank;
    plain_pli <= pack_pli;
    plain_client <= pack_client;
    plain_active <= pack_active;
    read_phase <= phase_q[pack_trib];
    read_type_count <= type_count_q[pack_trib];
    read_type_bytes <= type_bytes_q[pack_trib];
    read_remaining <= remaining_q[pack_trib];
    read_fill <= fill_q[pack_trib];
    read_client <= client_q[pack_trib];
  end

  // frame progress: type header check and byte accounting
  logic [1:0] last_phase;
  logic [1:0] last_type_count;
  logic [TYPE_BITS-9:0] last_type_bytes;
  logic [15:0] last_remaining;
  logic [RANK_BITS-1:0] last_fill;
  logic [ID_BITS-1:0] last_client;
  logic [1:0] current_phase;
  logic [1:0] current_type_count;
  logic [TYPE_BITS-9:0] current_type_bytes;
  logic [15:0] current_remaining;
  logic [RANK_BITS-1:0] current_fill;
  logic [ID_BITS-1:0] current_client;

  assign current_phase = plain_same ? last_phase : read_phase;
  assign current_type_count = plain_same ? last_type_count : read_type_count;
  assign current_type_bytes = plain_same ? last_type_bytes : read_type_bytes;
  assign current_remaining = plain_same ? last_remaining : read_remaining;
  assign current_fill = plain_same ? last_fill : read_fill;
  assign current_client = plain_same ? last_client : read_client;

  logic [TYPE_BITS-1:0] joined_type;
  logic [TYPE_BITS-1:0] start_type;
  logic [TYPE_BITS-9:0] start_partial;
  logic [COUNT_BITS-1:0] start_bytes;
  logic [15:0] start_remaining;
  logic frame_ends;

  always_comb begin
    case (current_type_count)
      2'd1: joined_type = {current_type_bytes[23:16], byte_of(plain_data, 0), byte_of(plain_data, 1), byte_of(plain_data, 2)};
      2'd2: joined_type = {current_type_bytes[23:8], byte_of(plain_data, 0), byte_of(plain_data, 1)};
      default: joined_type = {current_type_bytes, byte_of(plain_data, 0)};
    endcase
  end

  always_comb begin
    logic [WORD_BITS+TYPE_BITS-1:0] extended;
    extended = {plain_data, {TYPE_BITS{1'b0}}};
    start_type = '0;
    start_partial = '0;
    for (int rank = 0; rank < WORD_BYTES; rank++) begin
      if (plain_start_rank == RANK_BITS'(rank)) begin
        start_type = extended[WORD_BITS+TYPE_BITS-1-8*rank -: TYPE_BITS];
        start_partial = extended[WORD_BITS+TYPE_BITS-1-8*rank -: TYPE_BITS-8];
      end
    end
  end

  assign start_bytes = plain_total - COUNT_BITS'(plain_start_rank);
  assign start_remaining = plain_pli - 16'(start_bytes);
  assign frame_ends = current_remaining <= 16'(WORD_BYTES);

  // continuing frame (a) and frame started in this word (b)
  logic a_deliver;
  logic a_length_word;
  logic [1:0] a_skip;
  logic [RANK_BITS-1:0] a_fill;
  logic [COUNT_BITS-1:0] a_bytes;
  logic a_end;
  logic [LENGTH_BITS-1:0] a_length;
  logic [ID_BITS-1:0] a_client;
  logic b_length_word;
  logic [COUNT_BITS-1:0] b_skip;
  logic [RANK_BITS-1:0] b_bytes;
  logic b_end;
  logic [LENGTH_BITS-1:0] b_length;
  logic type_error;
  logic [1:0] next_phase;
  logic [1:0] next_type_count;
  logic [TYPE_BITS-9:0] next_type_bytes;
  logic [15:0] next_remaining;
  logic [RANK_BITS-1:0] next_fill;
  logic [ID_BITS-1:0] next_client;

  always_comb begin
    logic [1:0] need;
    logic type_ok;
    need = '0;
    type_ok = 1'b0;
    a_deliver = 1'b0;
    a_length_word = 1'b0;
    a_skip = '0;
    a_fill = current_fill;
    a_bytes = plain_continue;
    a_end = frame_ends;
    a_length = saturate(current_remaining - 16'(TYPE_HEADER_BYTES - int'(current_type_count)));
    a_client = current_client;
    b_length_word = 1'b0;
    b_skip = COUNT_BITS'(plain_start_rank) + COUNT_BITS'(TYPE_HEADER_BYTES);
    b_bytes = RANK_BITS'(start_bytes - COUNT_BITS'(TYPE_HEADER_BYTES));
    b_end = plain_pli <= 16'(start_bytes);
    b_length = saturate(plain_pli - 16'(TYPE_HEADER_BYTES));
    type_error = 1'b0;
    next_phase = current_phase;
    next_type_count = current_type_count;
    next_type_bytes = current_type_bytes;
    next_remaining = current_remaining - 16'(WORD_BYTES);
    next_fill = current_fill;
    next_client = current_client;

    case (current_phase)
      PHASE_TYPE: begin
        need = 2'(TYPE_HEADER_BYTES - int'(current_type_count));
        type_ok = joined_type == TYPE_HEADER;
        type_error = !type_ok;
        a_length_word = type_ok && plain_active;
        a_deliver = a_length_word;
        a_skip = need;
        a_fill = '0;
        a_bytes = plain_continue - COUNT_BITS'(need);
        a_client = plain_client;
        next_phase = (a_deliver && !frame_ends) ? PHASE_PACKET : PHASE_IDLE;
        next_fill = a_bytes[RANK_BITS-1:0];
        next_client = plain_client;
      end
      PHASE_PACKET: begin
        a_deliver = 1'b1;
        next_phase = frame_ends ? PHASE_IDLE : PHASE_PACKET;
        next_fill = current_fill + plain_continue[RANK_BITS-1:0];
      end
      default: begin
      end
    endcase

    if (plain_has_start) begin
      next_remaining = start_remaining;
      next_client = plain_client;
      if (start_bytes >= COUNT_BITS'(TYPE_HEADER_BYTES)) begin
        type_ok = start_type == TYPE_HEADER;
        type_error = !type_ok;
        b_length_word = type_ok && plain_active;
        next_phase = (b_length_word && !b_end) ? PHASE_PACKET : PHASE_IDLE;
        next_fill = b_bytes;
      end else begin
        next_phase = PHASE_TYPE;
        next_type_count = start_bytes[1:0];
        next_type_bytes = start_partial;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_phase <= PHASE_IDLE;
    end else if (plain_valid) begin
      last_phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (plain_valid) begin
      last_type_count <= next_type_count;
      last_type_bytes <= next_type_bytes;
      last_remaining <= next_remaining;
      last_fill <= next_fill;
      last_client <= next_client;
    end
  end

  for (genvar trib = 0; trib < CLIENTS; trib++) begin : g_progress
    logic progress_clock;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (plain_valid && plain_trib == ID_BITS'(trib))),
      .test_enable (scan_en),
      .gated_clk   (progress_clock)
    );

    logic [1:0] phase;
    logic [1:0] type_count;
    logic [TYPE_BITS-9:0] type_bytes;
    logic [15:0] remaining;
    logic [RANK_BITS-1:0] fill;
    logic [ID_BITS-1:0] client;

    always_ff @(posedge progress_clock) begin
      if (reset) begin
        phase <= PHASE_IDLE;
      end else begin
        phase <= next_phase;
      end
    end

    always_ff @(posedge progress_clock) begin
      type_count <= next_type_count;
      type_bytes <= next_type_bytes;
      remaining <= next_remaining;
      fill <= next_fill;
      client <= next_client;
    end

    assign phase_q[trib] = phase;
    assign type_count_q[trib] = type_count;
    assign type_bytes_q[trib] = type_bytes;
    assign remaining_q[trib] = remaining;
    assign fill_q[trib] = fill;
    assign client_q[trib] = client;
  end

  // remainder memories: read with the frame progress, written back after the merge
  logic write_valid;
  logic [ID_BITS-1:0] write_trib;
  logic [REMAINDER_BITS-1:0] write_remainder;
  logic [REMAINDER_BITS-1:0] older_remainder;
  logic [MEMORIES*MEMORY_BITS-1:0] memory_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MEMORIES*MEMORY_BITS-1:0] memory_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign memory_write = {write_remainder, {(MEMORIES*MEMORY_BITS-REMAINDER_BITS){1'b0}}};

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    srs_sram_32x46_2p u_remainder (
      .clk           (clk),
      .write_enable  (write_valid),
      .write_address (write_trib),
      .write_data    (memory_write[MEMORY_BITS*memory +: MEMORY_BITS]),
      .read_enable   (pack_valid),
      .read_address  (pack_trib),
      .read_data     (memory_read[MEMORY_BITS*memory +: MEMORY_BITS])
    );
  end

  // the two newest results are not yet in the memories, so their matches are found a cycle early
  logic match_write;
  logic match_older;
  logic plan_valid;
  logic [ID_BITS-1:0] plan_trib;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_write <= 1'b0;
      match_older <= 1'b0;
    end else begin
      match_write <= plan_valid && (plan_trib == pack_trib);
      match_older <= write_valid && (write_trib == pack_trib);
    end
  end

  // plan stage: the memory word is registered here
  logic plan_same;
  logic [WORD_BITS-1:0] plan_data;
  logic [REMAINDER_BITS-1:0] plan_remainder;
  logic plan_a_deliver;
  logic plan_a_length_word;
  logic [1:0] plan_a_skip;
  logic [RANK_BITS-1:0] plan_a_fill;
  logic [COUNT_BITS-1:0] plan_a_bytes;
  logic plan_a_end;
  logic [LENGTH_BITS-1:0] plan_a_length;
  logic [ID_BITS-1:0] plan_a_client;
  logic plan_b_length_word;
  logic [COUNT_BITS-1:0] plan_b_skip;
  logic [RANK_BITS-1:0] plan_b_bytes;
  logic plan_b_end;
  logic [LENGTH_BITS-1:0] plan_b_length;
  logic [ID_BITS-1:0] plan_b_client;

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid <= 1'b0;
      plan_same <= 1'b0;
      plan_a_deliver <= 1'b0;
      plan_b_length_word <= 1'b0;
      thec_error <= 1'b0;
    end else begin
      plan_valid <= plain_valid;
      plan_same <= plain_valid && plan_valid && (plain_trib == plan_trib);
      plan_a_deliver <= plain_valid && a_deliver;
      plan_b_length_word <= plain_valid && b_length_word;
      thec_error <= plain_valid && type_error;
    end
  end

  always_ff @(posedge clk) begin
    plan_trib <= plain_trib;
    plan_data <= plain_data;
    if (match_write) begin
      plan_remainder <= write_remainder;
    end else if (match_older) begin
      plan_remainder <= older_remainder;
    end else begin
      plan_remainder <= memory_read[MEMORIES*MEMORY_BITS-1 -: REMAINDER_BITS];
    end
    plan_a_length_word <= a_length_word;
    plan_a_skip <= a_skip;
    plan_a_fill <= a_fill;
    plan_a_bytes <= a_bytes;
    plan_a_end <= a_end;
    plan_a_length <= a_length;
    plan_a_client <= a_client;
    plan_b_skip <= b_skip;
    plan_b_bytes <= b_bytes;
    plan_b_end <= b_end;
    plan_b_length <= b_length;
    plan_b_client <= plain_client;
    thec_trib <= plain_trib;
  end

  // merge with the remainder
  logic [REMAINDER_BITS-1:0] remainder;
  logic [2*WORD_BITS-1:0] shifted;
  logic [2*WORD_BITS-1:0] joined;
  logic [COUNT_BITS:0] joined_bytes;
  logic [WORD_BITS-1:0] full_word;
  logic [WORD_BITS-1:0] tail_word;
  logic [WORD_BITS-1:0] start_word;
  logic [WORD_BITS-1:0] a_length_data;
  logic [WORD_BITS-1:0] b_length_data;
  logic a_full;
  logic a_tail;
  logic b_tail;
  logic [REMAINDER_BITS-1:0] next_remainder;

  assign remainder = plan_same ? write_remainder : plan_remainder;
  assign joined_bytes = (COUNT_BITS+1)'(plan_a_fill) + (COUNT_BITS+1)'(plan_a_bytes);

  always_comb begin
    logic [2*WORD_BITS-1:0] trimmed;
    trimmed = {plan_data << (8 * plan_a_skip), {WORD_BITS{1'b0}}};
    shifted = trimmed >> (8 * plan_a_fill);
    joined = shifted;
    for (int index = 0; index < REMAINDER_BYTES; index++) begin
      if (index < int'(plan_a_fill)) begin
        joined[2*WORD_BITS-1-8*index -: 8] = remainder[REMAINDER_BITS-1-8*index -: 8];
      end
    end
  end

  always_comb begin
    logic [WORD_BITS-1:0] unpadded;
    logic [WORD_BITS-1:0] from_start;
    unpadded = (joined_bytes > (COUNT_BITS+1)'(WORD_BYTES)) ? joined[WORD_BITS-1:0] : joined[2*WORD_BITS-1 -: WORD_BITS];
    full_word = joined[2*WORD_BITS-1 -: WORD_BITS];
    from_start = plan_data << (8 * plan_b_skip);
    for (int index = 0; index < WORD_BYTES; index++) begin
      if (index < int'(joined_bytes[RANK_BITS-1:0])) begin
        tail_word[WORD_BITS-1-8*index -: 8] = unpadded[WORD_BITS-1-8*index -: 8];
      end else begin
        tail_word[WORD_BITS-1-8*index -: 8] = 8'h00;
      end
      if (index < int'(plan_b_bytes)) begin
        start_word[WORD_BITS-1-8*index -: 8] = from_start[WORD_BITS-1-8*index -: 8];
      end else begin
        start_word[WORD_BITS-1-8*index -: 8] = 8'h00;
      end
    end
  end

  assign a_length_data = WORD_BITS'({plan_trib, 5'b00000, plan_a_length});
  assign b_length_data = WORD_BITS'({plan_trib, 5'b00000, plan_b_length});
  assign a_full = plan_a_deliver && joined_bytes >= (COUNT_BITS+1)'(WORD_BYTES);
  assign a_tail = plan_a_deliver && plan_a_end && joined_bytes != (COUNT_BITS+1)'(WORD_BYTES);
  assign b_tail = plan_b_length_word && plan_b_end;

  always_comb begin
    if (plan_b_length_word && !plan_b_end) begin
      next_remainder = start_word[WORD_BITS-1 -: REMAINDER_BITS];
    end else if (plan_a_deliver && !plan_a_end) begin
      if (joined_bytes >= (COUNT_BITS+1)'(WORD_BYTES)) begin
        next_remainder = joined[WORD_BITS-1 -: REMAINDER_BITS];
      end else begin
        next_remainder = joined[2*WORD_BITS-1 -: REMAINDER_BITS];
      end
    end else begin
      next_remainder = remainder;
    end
  end

  // words of the cycle in order, packed onto three lanes
  localparam int CANDIDATE_WORDS = 5;

  logic [CANDIDATE_WORDS-1:0] word_valid;
  logic [CANDIDATE_WORDS-1:0] word_length;
  logic [CANDIDATE_WORDS-1:0] word_last;
  logic [CANDIDATE_WORDS-1:0][ID_BITS-1:0] word_client;
  logic [CANDIDATE_WORDS-1:0][WORD_BITS-1:0] word_data;
  logic [2:0] lane_valid;
  logic [2:0] lane_length;
  logic [2:0] lane_last;
  logic [2:0][ID_BITS-1:0] lane_client;
  logic [2:0][WORD_BITS-1:0] lane_data;

  assign word_valid = {b_tail, plan_b_length_word, a_tail, a_full, plan_a_deliver && plan_a_length_word};
  assign word_length = 5'b01001;
  assign word_last = {1'b1, 1'b0, 1'b1, plan_a_end && joined_bytes == (COUNT_BITS+1)'(WORD_BYTES), 1'b0};
  assign word_client = {plan_b_client, plan_b_client, plan_a_client, plan_a_client, plan_a_client};
  assign word_data = {start_word, b_length_data, tail_word, full_word, a_length_data};

  always_comb begin
    int lane;
    lane = 0;
    lane_valid = '0;
    lane_length = '0;
    lane_last = '0;
    lane_client = '0;
    lane_data = '0;
    for (int index = 0; index < CANDIDATE_WORDS; index++) begin
      if (word_valid[index] && lane < 3) begin
        lane_valid[lane] = 1'b1;
        lane_length[lane] = word_length[index];
        lane_last[lane] = word_last[index];
        lane_client[lane] = word_client[index];
        lane_data[lane] = word_data[index];
      end
      lane = lane + int'(word_valid[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= '0;
      write_valid <= 1'b0;
    end else begin
      out_valid <= plan_valid ? lane_valid : 3'b000;
      write_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_length <= lane_length;
    out_last <= lane_last;
    out_trib <= plan_trib;
    out_client <= lane_client;
    out_data <= lane_data;
    write_trib <= plan_trib;
    write_remainder <= next_remainder;
    older_remainder <= write_remainder;
  end

  // a word never needs more than three lanes
  always_ff @(posedge clk) begin
    if (!reset && plan_valid) begin
      assert ($countones(word_valid) <= 3)
        else $error("extractor: more than three words in one cycle");
    end
  end

endmodule
