module srs_delineator
  import srs_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [ID_BITS-1:0]        in_trib,
  input  logic [WORD_BITS-1:0]      in_data,
  input  logic                      ingress_enable,
  output logic                      out_valid,
  output logic [ID_BITS-1:0]        out_trib,
  output logic [WORD_BITS-1:0]      out_data,
  output logic [WORD_BYTES-1:0]     out_payload,
  output logic [WORD_BYTES-1:0]     out_start,
  output logic [15:0]               out_pli,
  output logic                      chec_error,
  output logic [ID_BITS-1:0]        chec_trib,
  output logic                      bad_id,
  output logic [TRIBS-1:0][1:0]     sync_state
);

  // candidate j is the header at byte offset j - 3, so 0 to 2 straddle the previous word
  localparam int CANDIDATES = 16;
  localparam int TAIL_BYTES = 3;
  localparam int INDEX_BITS = 4;

  // expected header offset, kept as offset + 3 relative to the start of the next word
  localparam int OFFSET_BITS = 17;

  // smallest PLI whose payload start is marked, so that at most one payload area starts in a word
  localparam int MIN_START_PLI = 12;

  // input register
  logic in_valid_q;
  logic [ID_BITS-1:0] in_trib_q;
  logic [WORD_BITS-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_trib_q <= in_trib;
    in_data_q <= in_data;
  end

  // admission
  logic id_ok;
  logic accept;

  assign id_ok = int'(in_trib_q) < CLIENTS;
  assign accept = in_valid_q && ingress_enable && id_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      bad_id <= 1'b0;
    end else begin
      bad_id <= in_valid_q && ingress_enable && !id_ok;
    end
  end

  // last three bytes of each tributary's previous word
  logic [CLIENTS-1:0][8*TAIL_BYTES-1:0] tail_q;
  logic [CLIENTS-1:0] tail_valid_q;

  for (genvar trib = 0; trib < CLIENTS; trib++) begin : g_tail
    logic tail_clock;
    logic tail_write;

    assign tail_write = accept && (in_trib_q == ID_BITS'(trib));

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || tail_write),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    logic tail_valid;
    logic [8*TAIL_BYTES-1:0] tail;

    always_ff @(posedge tail_clock) begin
      if (reset) begin
        tail_valid <= 1'b0;
      end else begin
        tail_valid <= 1'b1;
      end
    end

    always_ff @(posedge tail_clock) begin
      tail <= in_data_q[8*TAIL_BYTES-1:0];
    end

    assign tail_valid_q[trib] = tail_valid;
    assign tail_q[trib] = tail;
  end

  // fetch stage
  logic fetch_valid;
  logic [ID_BITS-1:0] fetch_trib;
  logic [WORD_BITS-1:0] fetch_data;
  logic [8*TAIL_BYTES-1:0] fetch_tail;
  logic fetch_tail_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    fetch_trib <= in_trib_q;
    fetch_data <= in_data_q;
    fetch_tail <= tail_q[in_trib_q];
    fetch_tail_valid <= tail_valid_q[in_trib_q];
  end

  // candidate headers
  logic [CANDIDATES+TAIL_BYTES-1:0][7:0] window;
  logic [CANDIDATES-1:0] header_ok;
  logic [CANDIDATES-1:0] header_big;
  logic [CANDIDATES-1:0][15:0] header_pli;
  logic [CANDIDATES-1:0][INDEX_BITS-1:0] header_hop;
  logic [CANDIDATES-1:0] header_hops;

  always_comb begin
    for (int index = 0; index < TAIL_BYTES; index++) begin
      window[index] = fetch_tail[8*(TAIL_BYTES-index)-1 -: 8];
    end
    for (int index = 0; index < WORD_BYTES; index++) begin
      window[TAIL_BYTES+index] = fetch_data[WORD_BITS-1-8*index -: 8];
    end
  end

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      logic [15:0] pli;
      logic [15:0] hec;
      pli = {window[index], window[index+1]} ^ CORE_HEADER_SCRAMBLE[31:16];
      hec = {window[index+2], window[index+3]} ^ CORE_HEADER_SCRAMBLE[15:0];
      header_ok[index] = (crc16_field(pli) == hec) && (index >= TAIL_BYTES || fetch_tail_valid);
      header_big[index] = pli >= 16'(MIN_START_PLI);
      header_pli[index] = pli;
      header_hop[index] = pli[INDEX_BITS-1:0] + INDEX_BITS'(index + CORE_HEADER_BYTES);
      header_hops[index] = header_ok[index] && (index < CANDIDATES - CORE_HEADER_BYTES)
        && pli < 16'(CANDIDATES - CORE_HEADER_BYTES - index);
    end
  end

  // check stage
  logic check_valid;
  logic [ID_BITS-1:0] check_trib;
  logic [WORD_BITS-1:0] check_data;
  logic [CANDIDATES-1:0] check_ok;
  logic [CANDIDATES-1:0] check_big;
  logic [CANDIDATES-1:0][15:0] check_pli;
  logic [CANDIDATES-1:0][INDEX_BITS-1:0] check_hop;
  logic [CANDIDATES-1:0] check_hops;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_trib <= fetch_trib;
    check_data <= fetch_data;
    check_ok <= header_ok;
    check_big <= header_big;
    check_pli <= header_pli;
    check_hop <= header_hop;
    check_hops <= header_hops;
  end

  // chains of headers inside the word, resolved for every start by pointer doubling
  logic [CANDIDATES-1:0][INDEX_BITS-1:0] hop_one;
  logic [CANDIDATES-1:0][INDEX_BITS-1:0] hop_two;
  logic [CANDIDATES-1:0][INDEX_BITS-1:0] chain_end;
  logic [CANDIDATES-1:0] pair_fail;
  logic [CANDIDATES-1:0] chain_fail;
  logic [CANDIDATES-1:0] chain_single;
  logic [CANDIDATES-1:0][WORD_BYTES-1:0] frame_mask;
  logic [CANDIDATES-1:0][WORD_BYTES-1:0] pair_mask;
  logic [CANDIDATES-1:0][WORD_BYTES-1:0] chain_mask;
  logic [CANDIDATES-1:0][OFFSET_BITS-1:0] exit_offset;
  logic [INDEX_BITS-1:0] first_index;
  logic first_found;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      if (check_hops[index]) begin
        hop_one[index] = check_hop[index];
      end else begin
        hop_one[index] = INDEX_BITS'(index);
      end
      exit_offset[index] = {1'b0, check_pli[index]} + OFFSET_BITS'(index + CORE_HEADER_BYTES - WORD_BYTES);
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      hop_two[index] = hop_one[hop_one[index]];
      pair_fail[index] = !check_ok[index] || !check_ok[hop_one[index]];
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      chain_end[index] = hop_two[hop_two[index]];
      chain_fail[index] = pair_fail[index] || pair_fail[hop_two[index]];
      chain_single[index] = chain_end[index] == INDEX_BITS'(index);
    end
  end

  // payload bytes of each frame: after its header, up to the next header
  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      for (int byte_index = 0; byte_index < WORD_BYTES; byte_index++) begin
        frame_mask[index][byte_index] = check_ok[index] && byte_index > index
          && check_pli[index] >= 16'(byte_index - index);
      end
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      pair_mask[index] = frame_mask[index] | frame_mask[hop_one[index]];
    end
    for (int index = 0; index < CANDIDATES; index++) begin
      chain_mask[index] = pair_mask[index] | pair_mask[hop_two[index]];
    end
  end

  always_comb begin
    first_index = '0;
    first_found = 1'b0;
    for (int index = CANDIDATES - 1; index >= 0; index--) begin
      if (check_ok[index]) begin
        first_index = INDEX_BITS'(index);
        first_found = 1'b1;
      end
    end
  end

  // per-tributary chase state
  logic [CLIENTS-1:0][1:0] state_q;
  logic [CLIENTS-1:0][OFFSET_BITS-1:0] offset_q;
  logic [CLIENTS-1:0] pending_q;

  assign sync_state = state_q;

  // chain stage, with the tributary state read one stage ahead of the chase
  logic chain_valid;
  logic [ID_BITS-1:0] chain_trib;
  logic [WORD_BITS-1:0] chain_data;
  logic [CANDIDATES-1:0][INDEX_BITS-1:0] chain_end_q;
  logic [CANDIDATES-1:0] chain_fail_q;
  logic [CANDIDATES-1:0] chain_single_q;
  logic [CANDIDATES-1:0][WORD_BYTES-1:0] chain_mask_q;
  logic [CANDIDATES-1:0][OFFSET_BITS-1:0] exit_offset_q;
  logic [CANDIDATES-1:0] chain_big;
  logic [INDEX_BITS-1:0] first_index_q;
  logic first_found_q;
  logic chain_same;
  logic written_match;
  logic [1:0] read_state;
  logic [OFFSET_BITS-1:0] read_offset;
  logic read_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_valid <= 1'b0;
      chain_same <= 1'b0;
    end else begin
      chain_valid <= check_valid;
      chain_same <= check_valid && chain_valid && (check_trib == chain_trib);
    end
  end

  // the newest chase result is not yet in the array
  logic last_valid;
  logic [ID_BITS-1:0] last_trib;
  logic [1:0] last_state;
  logic [OFFSET_BITS-1:0] last_offset;
  logic last_pending;

  assign written_match = last_valid && (last_trib == check_trib);

  always_ff @(posedge clk) begin
    chain_trib <= check_trib;
    chain_data <= check_data;
    chain_end_q <= chain_end;
    chain_fail_q <= chain_fail;
    chain_single_q <= chain_single;
    chain_mask_q <= chain_mask;
    exit_offset_q <= exit_offset;
    chain_big <= check_big;
    first_index_q <= first_index;
    first_found_q <= first_found;
    read_state <= written_match ? last_state : state_q[check_trib];
    read_offset <= written_match ? last_offset : offset_q[check_trib];
    read_pending <= written_match ? last_pending : pending_q[check_trib];
  end

  // the chase: the only loop that closes in one cycle
  logic [1:0] current_state;
  logic [OFFSET_BITS-1:0] current_offset;
  logic current_pending;
  logic hunting;
  logic in_word;
  logic [INDEX_BITS-1:0] start_index;
  logic [INDEX_BITS-1:0] hunt_end;
  logic [INDEX_BITS-1:0] sync_end;
  logic [INDEX_BITS-1:0] final_index;
  logic [OFFSET_BITS-1:0] final_offset;
  logic [OFFSET_BITS-1:0] skip_offset;
  logic hunt_fail;
  logic hunt_single;
  logic sync_fail;
  logic [1:0] next_state;
  logic [OFFSET_BITS-1:0] next_offset;
  logic next_pending;
  logic delivered;
  logic chase_fail;

  assign current_state = chain_same ? last_state : read_state;
  assign current_offset = chain_same ? last_offset : read_offset;
  assign current_pending = chain_same ? last_pending : read_pending;

  assign hunting = current_state == STATE_HUNT;
  assign in_word = current_offset[OFFSET_BITS-1:INDEX_BITS] == '0;
  assign start_index = current_offset[INDEX_BITS-1:0];

  assign hunt_end = chain_end_q[first_index_q];
  assign hunt_fail = chain_fail_q[first_index_q];
  assign hunt_single = chain_single_q[first_index_q];
  assign sync_end = chain_end_q[start_index];
  assign sync_fail = chain_fail_q[start_index];

  assign final_index = hunting ? hunt_end : sync_end;
  assign final_offset = exit_offset_q[final_index];
  // word count decrement written with its borrows, to keep it shallow
  always_comb begin
    skip_offset = current_offset;
    for (int index = INDEX_BITS; index < OFFSET_BITS; index++) begin
      skip_offset[index] = current_offset[index] ^ ((current_offset & ((OFFSET_BITS'(1) << index) - (OFFSET_BITS'(1) << INDEX_BITS))) == '0);
    end
  end

  always_comb begin
    next_state = current_state;
    next_offset = current_offset;
    delivered = 1'b0;
    chase_fail = 1'b0;
    if (hunting) begin
      if (first_found_q) begin
        chase_fail = hunt_fail;
        delivered = !hunt_single;
        next_offset = final_offset;
        if (hunt_fail) begin
          next_state = STATE_HUNT;
        end else if (hunt_single) begin
          next_state = STATE_PRESYNC;
        end else begin
          next_state = STATE_SYNC;
        end
      end
    end else if (!in_word) begin
      next_offset = skip_offset;
    end else begin
      chase_fail = sync_fail;
      delivered = 1'b1;
      next_offset = final_offset;
      if (sync_fail) begin
        next_state = STATE_HUNT;
      end else begin
        next_state = STATE_SYNC;
      end
    end
  end

  // a payload area that starts just after the word has its start marked in the next word
  assign next_pending = delivered && !chase_fail && (final_index == INDEX_BITS'(CANDIDATES - 1))
    && chain_big[CANDIDATES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
      last_state <= STATE_HUNT;
      last_pending <= 1'b0;
    end else begin
      last_valid <= chain_valid;
      if (chain_valid) begin
        last_state <= next_state;
        last_pending <= next_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid) begin
      last_trib <= chain_trib;
      last_offset <= next_offset;
    end
  end

  for (genvar trib = 0; trib < CLIENTS; trib++) begin : g_state
    logic state_clock;
    logic state_write;

    assign state_write = last_valid && (last_trib == ID_BITS'(trib));

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || state_write),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    logic [1:0] state;
    logic pending;
    logic [OFFSET_BITS-1:0] offset;

    always_ff @(posedge state_clock) begin
      if (reset) begin
        state <= STATE_HUNT;
        pending <= 1'b0;
      end else begin
        state <= last_state;
        pending <= last_pending;
      end
    end

    always_ff @(posedge state_clock) begin
      offset <= last_offset;
    end

    assign state_q[trib] = state;
    assign pending_q[trib] = pending;
    assign offset_q[trib] = offset;
  end

  // byte masks of the word
  logic [WORD_BYTES-1:0] lead_mask;
  logic [WORD_BYTES-1:0] skip_mask;
  logic [WORD_BYTES-1:0] payload_mask;
  logic [WORD_BYTES-1:0] start_mask;
  logic [INDEX_BITS-1:0] start_chain;
  logic frame_start;

  always_comb begin
    for (int byte_index = 0; byte_index < WORD_BYTES; byte_index++) begin
      lead_mask[byte_index] = (INDEX_BITS+1)'(byte_index + TAIL_BYTES) < {1'b0, start_index};
      skip_mask[byte_index] = OFFSET_BITS'(byte_index + TAIL_BYTES) < current_offset;
    end
  end

  always_comb begin
    if (hunting) begin
      payload_mask = first_found_q ? chain_mask_q[first_index_q] : '0;
    end else if (!in_word) begin
      payload_mask = skip_mask;
    end else begin
      payload_mask = lead_mask | chain_mask_q[start_index];
    end
  end

  assign frame_start = delivered && !chase_fail && chain_big[final_index]
    && final_index != INDEX_BITS'(CANDIDATES - 1);
  assign start_chain = final_index + 1'b1;

  always_comb begin
    start_mask = '0;
    if (current_pending) begin
      start_mask[0] = 1'b1;
    end else if (frame_start) begin
      start_mask[start_chain] = 1'b1;
    end
  end

  // finish stage: the PLI of the started frame is recovered from its offsets
  logic finish_valid;
  logic [ID_BITS-1:0] finish_trib;
  logic [WORD_BITS-1:0] finish_data;
  logic [WORD_BYTES-1:0] finish_payload;
  logic [WORD_BYTES-1:0] finish_start;
  logic [15:0] finish_base;
  logic [5:0] finish_adjust;
  logic finish_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
      finish_error <= 1'b0;
    end else begin
      finish_valid <= chain_valid;
      finish_error <= chain_valid && chase_fail;
    end
  end

  always_ff @(posedge clk) begin
    finish_trib <= chain_trib;
    finish_data <= chain_data;
    finish_payload <= payload_mask;
    finish_start <= start_mask;
    if (current_pending) begin
      finish_base <= current_offset[15:0];
      finish_adjust <= -6'sd3;
    end else begin
      finish_base <= final_offset[15:0];
      finish_adjust <= 6'd12 - 6'(final_index);
    end
  end

  // output register
  logic [15:0] finish_pli;

  assign finish_pli = finish_base + {{10{finish_adjust[5]}}, finish_adjust};

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      chec_error <= 1'b0;
    end else begin
      out_valid <= finish_valid;
      chec_error <= finish_error;
    end
  end

  always_ff @(posedge clk) begin
    out_trib <= finish_trib;
    out_data <= finish_data;
    out_payload <= finish_payload;
    out_start <= finish_start;
    out_pli <= finish_pli;
    chec_trib <= finish_trib;
  end

endmodule
