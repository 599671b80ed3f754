module srs_queue_admit
  import srs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,

  // ingress lanes of two line cycles, group 0 is the older
  input  logic [1:0][2:0]                             line_valid,
  input  logic [1:0][2:0]                             line_length,
  input  logic [1:0][2:0]                             line_last,
  input  logic [1:0][ID_BITS-1:0]                     line_trib,
  input  logic [1:0][2:0][ID_BITS-1:0]                line_client,
  input  logic [1:0][2:0][LENGTH_BITS-1:0]            line_value,
  input  logic [1:0][2:0]                             line_fits,
  input  logic [1:0][2:0][6:0]                        line_data_words,

  // regions, words released by reads, room in the completion queue
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]            base,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]            span,
  input  logic [CLIENTS-1:0][2:0]                     release_count,
  input  logic                                        room,

  // banks whose write queues have room at the push of the words admitted now, for the first group and for both
  input  logic [1:0][BANKS-1:0]                       spare,

  output logic [CLIENTS-1:0]                          idle,
  output logic [1:0][CLIENTS-1:0]                     drop,
  output logic [1:0][CLIENTS-1:0]                     drop_late,

  // accepted words, lanes 0 to 5 in order
  output logic [5:0]                                  lane_valid,
  output logic [5:0][2:0]                             lane_bank,
  output logic [5:0][ROW_BITS-1:0]                    lane_row,

  // packets complete at the ingress, one per group at most
  output logic [1:0]                                  commit_valid,
  output logic [1:0][ID_BITS-1:0]                     commit_client,
  output logic [1:0][LENGTH_BITS-1:0]                 commit_length,
  output logic [1:0][LENGTH_BITS-1:0]                 commit_end
);

  localparam int INDEX_BITS = 7;
  localparam int OFFSET_BITS = LENGTH_BITS;
  localparam int SPACE_BITS = OFFSET_BITS + 1;

  function automatic logic [INDEX_BITS-1:0] packet_words(input logic [LENGTH_BITS-1:0] length);
    return length[LENGTH_BITS-1:4] + INDEX_BITS'(length[3:0] != 4'd0) + 7'd1;
  endfunction

  function automatic logic [SPACE_BITS-1:0] region_words(input logic [ROW_BITS-1:0] rows_less_one);
    return {({1'b0, rows_less_one} + 9'd1), 3'b000};
  endfunction

  function automatic logic [OFFSET_BITS-1:0] wrap_offset(input logic [SPACE_BITS-1:0] sum,
                                                         input logic [SPACE_BITS-1:0] size);
    logic [SPACE_BITS-1:0] wrapped;
    wrapped = (sum >= size) ? sum - size : sum;
    return wrapped[OFFSET_BITS-1:0];
  endfunction

  // groups as captured from the line side
  logic [1:0][2:0] group_valid;
  logic [1:0][2:0] group_length;
  logic [1:0][2:0] group_last;
  logic [1:0][ID_BITS-1:0] group_trib;
  logic [1:0][2:0][ID_BITS-1:0] group_client;
  logic [1:0][CLIENTS-1:0] group_select;
  logic group_same;
  logic [1:0][1:0] late_hit;
  logic [1:0] group_candidate_found;
  logic [1:0][1:0] group_candidate_lane;
  logic [1:0][CLIENTS-1:0] group_candidate_select;
  logic [1:0][ID_BITS-1:0] group_candidate_client;
  logic [1:0][LENGTH_BITS-1:0] group_candidate_length;
  logic [1:0][INDEX_BITS-1:0] group_candidate_rest;

  // tributaries decoded and compared on the way in
  always_ff @(posedge clk) begin
    if (reset) begin
      group_select <= '0;
      group_same <= 1'b0;
      late_hit <= '0;
      group_candidate_found <= '0;
      group_candidate_lane <= '0;
      group_candidate_select <= '0;
      group_candidate_client <= '0;
      group_candidate_length <= '0;
      group_candidate_rest <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        logic found;
        logic [1:0] lane;
        found = 1'b0;
        lane = 2'd0;
        for (int j = 2; j >= 0; j--) begin
          if (line_valid[g][j] && line_length[g][j] && !line_last[g][j] && line_fits[g][j]) begin
            found = 1'b1;
            lane = 2'(j);
          end
        end
        group_candidate_found[g] <= found;
        group_candidate_lane[g] <= lane;
        group_candidate_client[g] <= line_client[g][lane];
        group_candidate_length[g] <= line_value[g][lane];
        group_candidate_rest[g] <= line_data_words[g][lane];
        for (int c = 0; c < CLIENTS; c++) begin
          group_candidate_select[g][c] <= line_client[g][lane] == ID_BITS'(c);
        end
        for (int c = 0; c < CLIENTS; c++) begin
          group_select[g][c] <= line_trib[g] == ID_BITS'(c);
        end
        for (int k = 0; k < 2; k++) begin
          late_hit[g][k] <= group_valid[k] != 3'b000 && group_trib[k] == line_trib[g];
        end
      end
      group_same <= line_trib[1] == line_trib[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= '0;
      group_length <= '0;
      group_last <= '0;
      group_trib <= '0;
      group_client <= '0;
    end else begin
      group_valid <= line_valid;
      group_length <= line_length;
      group_last <= line_last;
      group_trib <= line_trib;
      group_client <= line_client;
    end
  end

  // open packet of each ingress tributary
  logic [CLIENTS-1:0] trib_open;
  logic [CLIENTS-1:0] trib_drop;
  logic [CLIENTS-1:0][ID_BITS-1:0] trib_client;
  logic [CLIENTS-1:0][INDEX_BITS-1:0] trib_index;
  logic [CLIENTS-1:0][OFFSET_BITS-1:0] trib_start;
  logic [CLIENTS-1:0][ROW_BITS-1:0] trib_span;
  logic [CLIENTS-1:0][ROW_BITS-1:0] trib_base;
  logic [CLIENTS-1:0][LENGTH_BITS-1:0] trib_length;
  logic [CLIENTS-1:0][INDEX_BITS-1:0] trib_remaining;

  // the state of both groups reaches the arrays a cycle late, and reads take it from here until then
  logic [1:0] late_valid;
  logic [1:0][ID_BITS-1:0] late_trib;
  logic [1:0] late_open;
  logic [1:0] late_drop;
  logic [1:0][ID_BITS-1:0] late_client;
  logic [1:0][INDEX_BITS-1:0] late_index;
  logic [1:0][OFFSET_BITS-1:0] late_start;
  logic [1:0][ROW_BITS-1:0] late_span;
  logic [1:0][ROW_BITS-1:0] late_base;
  logic [1:0][LENGTH_BITS-1:0] late_length;
  logic [1:0][INDEX_BITS-1:0] late_remaining;

  // client queues
  logic [CLIENTS-1:0] client_open;
  logic [CLIENTS-1:0][OFFSET_BITS-1:0] client_reserve;
  logic [CLIENTS-1:0][SPACE_BITS-1:0] client_free;
  logic [CLIENTS-1:0][SPACE_BITS-1:0] client_used;

  // second stage
  logic [5:0] stage_write;
  logic [5:0][ID_BITS-1:0] stage_client;
  logic [5:0][INDEX_BITS-1:0] stage_index;
  logic [5:0][OFFSET_BITS-1:0] stage_start;
  logic [5:0][ROW_BITS-1:0] stage_span;
  logic [5:0][ROW_BITS-1:0] stage_base;
  logic [1:0] stage_accept;
  logic [1:0][ID_BITS-1:0] stage_accept_client;
  logic [1:0][INDEX_BITS-1:0] stage_accept_words;
  logic [1:0][OFFSET_BITS-1:0] stage_accept_start;
  logic [1:0][ROW_BITS-1:0] stage_accept_span;
  logic [1:0] stage_commit;
  logic [1:0][ID_BITS-1:0] stage_commit_client;
  logic [1:0][LENGTH_BITS-1:0] stage_commit_length;
  logic [1:0][OFFSET_BITS-1:0] stage_commit_start;
  logic [1:0][ROW_BITS-1:0] stage_commit_span;

  // idle queues restart at offset 0 with the current region
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic pending;
      pending = 1'b0;
      for (int g = 0; g < 2; g++) begin
        if (stage_accept[g] && stage_accept_client[g] == ID_BITS'(c)) begin
          pending = 1'b1;
        end
      end
      idle[c] = client_used[c] == '0 && !client_open[c] && !pending;
    end
  end

  // admission of both groups
  logic [5:0] next_write;
  logic [5:0][ID_BITS-1:0] next_client;
  logic [5:0][INDEX_BITS-1:0] next_index;
  logic [5:0][OFFSET_BITS-1:0] next_start;
  logic [5:0][ROW_BITS-1:0] next_span;
  logic [5:0][ROW_BITS-1:0] next_base;
  logic [1:0] next_accept;
  logic [1:0][ID_BITS-1:0] next_accept_client;
  logic [1:0][INDEX_BITS-1:0] next_accept_words;
  logic [1:0][OFFSET_BITS-1:0] next_accept_start;
  logic [1:0][ROW_BITS-1:0] next_accept_span;
  logic [1:0] next_commit;
  logic [1:0][ID_BITS-1:0] next_commit_client;
  logic [1:0][LENGTH_BITS-1:0] next_commit_length;
  logic [1:0][OFFSET_BITS-1:0] next_commit_start;
  logic [1:0][ROW_BITS-1:0] next_commit_span;
  logic [1:0][CLIENTS-1:0] drop_event;
  logic [1:0][CLIENTS-1:0] late_event;
  logic [1:0] abort;
  logic [1:0][ID_BITS-1:0] abort_client;
  logic [1:0][OFFSET_BITS-1:0] abort_start;
  logic [1:0][INDEX_BITS-1:0] abort_words;
  logic [1:0] given_valid;
  logic [1:0][ID_BITS-1:0] given_client;
  logic [1:0][OFFSET_BITS-1:0] given_start;
  logic [1:0][INDEX_BITS-1:0] given_words;
  logic [1:0] final_open;
  logic [1:0] final_drop;
  logic [1:0][ID_BITS-1:0] final_client;
  logic [1:0][INDEX_BITS-1:0] final_index;
  logic [1:0][OFFSET_BITS-1:0] final_start;
  logic [1:0][ROW_BITS-1:0] final_span;
  logic [1:0][ROW_BITS-1:0] final_base;
  logic [1:0][LENGTH_BITS-1:0] final_length;
  logic [1:0][INDEX_BITS-1:0] final_remaining;
  logic [1:0] stray_length;

  always_comb begin
    next_write = '0;
    next_client = '0;
    next_index = '0;
    next_start = '0;
    next_span = '0;
    next_base = '0;
    next_accept = '0;
    next_accept_client = '0;
    next_accept_words = '0;
    next_accept_start = '0;
    next_accept_span = '0;
    next_commit = '0;
    next_commit_client = '0;
    next_commit_length = '0;
    next_commit_start = '0;
    next_commit_span = '0;
    drop_event = '0;
    late_event = '0;
    abort = '0;
    abort_client = '0;
    abort_start = '0;
    abort_words = '0;
    final_open = '0;
    final_drop = '0;
    final_client = '0;
    final_index = '0;
    final_start = '0;
    final_span = '0;
    final_base = '0;
    final_length = '0;
    final_remaining = '0;
    stray_length = '0;

    for (int g = 0; g < 2; g++) begin
      logic open;
      logic dropping;
      logic [ID_BITS-1:0] client;
      logic [INDEX_BITS-1:0] index;
      logic [OFFSET_BITS-1:0] start;
      logic [ROW_BITS-1:0] span_rows;
      logic [ROW_BITS-1:0] base_row;
      logic [LENGTH_BITS-1:0] length;
      logic [INDEX_BITS-1:0] remaining;
      logic [1:0] taken;
      logic candidate_found;
      logic [1:0] candidate_lane;
      logic [ID_BITS-1:0] candidate_client;
      logic [LENGTH_BITS-1:0] candidate_length;
      logic [INDEX_BITS-1:0] candidate_words;
      logic busy_open;
      logic busy_stage;
      logic fits;
      logic accept;
      logic [SPACE_BITS-1:0] candidate_free;
      logic candidate_idle;
      logic [OFFSET_BITS-1:0] candidate_reserve;
      logic [ROW_BITS-1:0] candidate_span;
      logic [ROW_BITS-1:0] candidate_base;
      logic [2:0] open_bank;
      logic [2:0] candidate_bank;
      logic [1:0] open_words;
      logic open_short;
      logic candidate_short;
      logic still;

      // tributary state, from the older group when both name it
      if (g == 1 && group_same) begin
        open = final_open[0];
        dropping = final_drop[0];
        client = final_client[0];
        index = final_index[0];
        start = final_start[0];
        span_rows = final_span[0];
        base_row = final_base[0];
        length = final_length[0];
        remaining = final_remaining[0];
      end else if (late_hit[g][1]) begin
        open = late_open[1];
        dropping = late_drop[1];
        client = late_client[1];
        index = late_index[1];
        start = late_start[1];
        span_rows = late_span[1];
        base_row = late_base[1];
        length = late_length[1];
        remaining = late_remaining[1];
      end else if (late_hit[g][0]) begin
        open = late_open[0];
        dropping = late_drop[0];
        client = late_client[0];
        index = late_index[0];
        start = late_start[0];
        span_rows = late_span[0];
        base_row = late_base[0];
        length = late_length[0];
        remaining = late_remaining[0];
      end else begin
        open = 1'b0;
        dropping = 1'b0;
        client = '0;
        index = '0;
        start = '0;
        span_rows = '0;
        base_row = '0;
        length = '0;
        remaining = '0;
        for (int t = 0; t < CLIENTS; t++) begin
          if (group_select[g][t]) begin
            open = open | trib_open[t];
            dropping = dropping | trib_drop[t];
            client = client | trib_client[t];
            index = index | trib_index[t];
            start = start | trib_start[t];
            span_rows = span_rows | trib_span[t];
            base_row = base_row | trib_base[t];
            length = length | trib_length[t];
            remaining = remaining | trib_remaining[t];
          end
        end
      end

      // A word of the open packet whose bank's write queue may lack room refuses the packet there: none of its words
      // in this group is written, the rest are discarded, and its space is given back (specification, Queue manager).
      open_bank = start[2:0] + index[2:0] + client[2:0];
      open_words = '0;
      open_short = 1'b0;
      still = open && !dropping;
      for (int j = 0; j < 3; j++) begin
        if (group_valid[g][j]) begin
          if (group_length[g][j]) begin
            still = 1'b0;
          end else if (still) begin
            if (remaining > INDEX_BITS'(open_words)) begin
              open_short = open_short | !spare[g][open_bank + 3'(open_words)];
              open_words = open_words + 2'd1;
            end
            if (group_last[g][j]) begin
              still = 1'b0;
            end
          end
        end
      end
      if (open_short) begin
        dropping = 1'b1;
        late_event[g][client] = 1'b1;
        abort[g] = 1'b1;
        abort_client[g] = client;
        abort_start[g] = start;
        abort_words[g] = packet_words(length);
      end

      taken = '0;

      // the one length word of the group that can be accepted, found on the way in
      candidate_found = group_candidate_found[g];
      candidate_lane = group_candidate_lane[g];
      candidate_client = group_candidate_client[g];
      candidate_length = group_candidate_length[g];
      candidate_words = group_candidate_rest[g] + 7'd1;
      accept = 1'b0;

      // a queue stays busy while a packet is open on it or its last admission is still in flight
      busy_open = 1'b0;
      candidate_free = '0;
      candidate_idle = 1'b0;
      candidate_reserve = '0;
      candidate_span = '0;
      candidate_base = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (group_candidate_select[g][c]) begin
          busy_open = busy_open | client_open[c];
          candidate_free = candidate_free | client_free[c];
          candidate_idle = candidate_idle | idle[c];
          candidate_reserve = candidate_reserve | client_reserve[c];
          candidate_span = candidate_span | span[c];
          candidate_base = candidate_base | base[c];
        end
      end
      busy_stage = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if ((stage_accept[s] && stage_accept_client[s] == candidate_client)
            || (given_valid[s] && given_client[s] == candidate_client)) begin
          busy_stage = 1'b1;
        end
      end
      if (g == 1) begin
        if (next_commit[0] && next_commit_client[0] == candidate_client) begin
          busy_open = 1'b0;
        end
        if (next_accept[0] && next_accept_client[0] == candidate_client) begin
          busy_stage = 1'b1;
        end
      end
      fits = room && SPACE_BITS'(group_candidate_rest[g]) < candidate_free;

      // the words of the new packet in this group, from its length word on, need room in their banks as well
      candidate_bank = (candidate_idle ? 3'd0 : candidate_reserve[2:0]) + candidate_client[2:0];
      candidate_short = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if (group_valid[g][j] && 2'(j) >= candidate_lane && INDEX_BITS'(2'(j) - candidate_lane) <= group_candidate_rest[g]
            && (2'(j) == candidate_lane || !group_length[g][j])) begin
          candidate_short = candidate_short | !spare[g][candidate_bank + 3'(2'(j) - candidate_lane)];
        end
      end

      // lanes in order
      for (int j = 0; j < 3; j++) begin
        int lane;
        lane = g * 3 + j;
        if (group_valid[g][j]) begin
          if (group_length[g][j]) begin
            stray_length[g] = stray_length[g] | (open && !dropping);
            // a packet that starts in the line cycle that ends its tributary's previous packet must join the
            // same queue, since words of two queues in one line cycle can bring a bank three words in a queue cycle
            accept = fits && !busy_stage && !candidate_short
                     && (next_commit[g] ? next_commit_client[g] == candidate_client : !busy_open);
            if (candidate_found && candidate_lane == 2'(j) && accept) begin
              open = 1'b1;
              dropping = 1'b0;
              client = candidate_client;
              index = 7'd1;
              taken = '0;
              start = candidate_idle ? '0 : candidate_reserve;
              span_rows = candidate_span;
              base_row = candidate_base;
              length = candidate_length;
              remaining = group_candidate_rest[g];
              next_write[lane] = 1'b1;
              next_index[lane] = '0;
              next_accept[g] = 1'b1;
              next_accept_client[g] = candidate_client;
              next_accept_words[g] = candidate_words;
              next_accept_start[g] = start;
              next_accept_span[g] = span_rows;
            end else begin
              open = 1'b1;
              dropping = 1'b1;
              drop_event[g][group_client[g][j]] = 1'b1;
            end
            if (group_last[g][j]) begin
              open = 1'b0;
            end
          end else if (open && !dropping) begin
            if (remaining > INDEX_BITS'(taken)) begin
              next_write[lane] = 1'b1;
              next_index[lane] = index + INDEX_BITS'(taken);
              taken = taken + 2'd1;
            end
            if (group_last[g][j]) begin
              next_commit[g] = 1'b1;
              next_commit_client[g] = client;
              next_commit_length[g] = length;
              next_commit_start[g] = start;
              next_commit_span[g] = span_rows;
              open = 1'b0;
            end
          end else if (group_last[g][j]) begin
            open = 1'b0;
          end
          next_client[lane] = client;
          next_start[lane] = start;
          next_span[lane] = span_rows;
          next_base[lane] = base_row;
        end
      end

      // a packet accepted in the first group and refused in the second has taken no space yet
      if (g == 1 && abort[1] && next_accept[0] && next_accept_client[0] == abort_client[1]) begin
        next_accept[0] = 1'b0;
        abort[1] = 1'b0;
      end

      final_open[g] = open;
      final_drop[g] = dropping;
      final_client[g] = client;
      final_index[g] = index + INDEX_BITS'(taken);
      final_start[g] = start;
      final_span[g] = span_rows;
      final_base[g] = base_row;
      final_length[g] = length;
      final_remaining[g] = remaining - INDEX_BITS'(taken);
    end
  end

  // tributary and client state
  always_ff @(posedge clk) begin
    if (reset) begin
      trib_open <= '0;
      trib_drop <= '0;
      late_valid <= '0;
      client_open <= '0;
      drop <= '0;
      drop_late <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        late_valid[g] <= group_valid[g] != 3'b000;
        if (late_valid[g]) begin
          trib_open[late_trib[g]] <= late_open[g];
          trib_drop[late_trib[g]] <= late_drop[g];
        end
      end
      for (int g = 0; g < 2; g++) begin
        if (next_commit[g]) begin
          client_open[next_commit_client[g]] <= 1'b0;
        end
        if (late_event[g] != '0) begin
          client_open[abort_client[g]] <= 1'b0;
        end
      end
      for (int g = 0; g < 2; g++) begin
        if (next_accept[g]) begin
          client_open[next_accept_client[g]] <= 1'b1;
        end
      end
      drop <= drop_event;
      drop_late <= late_event;
    end
  end

  always_ff @(posedge clk) begin
    late_trib <= group_trib;
    late_open <= final_open;
    late_drop <= final_drop;
    late_client <= final_client;
    late_index <= final_index;
    late_start <= final_start;
    late_span <= final_span;
    late_base <= final_base;
    late_length <= final_length;
    late_remaining <= final_remaining;
    for (int g = 0; g < 2; g++) begin
      if (late_valid[g]) begin
        trib_client[late_trib[g]] <= late_client[g];
        trib_index[late_trib[g]] <= late_index[g];
        trib_start[late_trib[g]] <= late_start[g];
        trib_span[late_trib[g]] <= late_span[g];
        trib_base[late_trib[g]] <= late_base[g];
        trib_length[late_trib[g]] <= late_length[g];
        trib_remaining[late_trib[g]] <= late_remaining[g];
      end
    end
  end

  // a refused open packet gives its space back at the next edge, and its queue takes no new packet until then
  always_ff @(posedge clk) begin
    if (reset) begin
      given_valid <= '0;
    end else begin
      given_valid <= abort;
    end
  end

  always_ff @(posedge clk) begin
    given_client <= abort_client;
    given_start <= abort_start;
    given_words <= abort_words;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= '0;
      stage_accept <= '0;
      stage_commit <= '0;
    end else begin
      stage_write <= next_write;
      stage_accept <= next_accept;
      stage_commit <= next_commit;
    end
  end

  always_ff @(posedge clk) begin
    stage_client <= next_client;
    stage_index <= next_index;
    stage_start <= next_start;
    stage_span <= next_span;
    stage_base <= next_base;
    stage_accept_client <= next_accept_client;
    stage_accept_words <= next_accept_words;
    stage_accept_start <= next_accept_start;
    stage_accept_span <= next_accept_span;
    stage_commit_client <= next_commit_client;
    stage_commit_length <= next_commit_length;
    stage_commit_start <= next_commit_start;
    stage_commit_span <= next_commit_span;
  end

  // word addresses
  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic [OFFSET_BITS-1:0] offset;
      offset = wrap_offset(SPACE_BITS'(stage_start[lane]) + SPACE_BITS'(stage_index[lane]),
                           region_words(stage_span[lane]));
      lane_valid[lane] = stage_write[lane];
      // regions are whole rows of eight words, so the wrap leaves the low three bits of the offset
      lane_bank[lane] = stage_start[lane][2:0] + stage_index[lane][2:0] + stage_client[lane][2:0];
      lane_row[lane] = stage_base[lane] + offset[OFFSET_BITS-1:3];
    end
    for (int g = 0; g < 2; g++) begin
      commit_valid[g] = stage_commit[g];
      commit_client[g] = stage_commit_client[g];
      commit_length[g] = stage_commit_length[g];
      commit_end[g] = wrap_offset(SPACE_BITS'(stage_commit_start[g])
                                  + SPACE_BITS'(packet_words(stage_commit_length[g])),
                                  region_words(stage_commit_span[g]));
    end
  end

  // reserve pointers and free space
  always_ff @(posedge clk) begin
    if (reset) begin
      client_reserve <= '0;
      client_free <= '0;
      client_used <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        logic [SPACE_BITS-1:0] taken;
        logic [SPACE_BITS-1:0] given;
        taken = '0;
        given = '0;
        for (int g = 0; g < 2; g++) begin
          if (stage_accept[g] && stage_accept_client[g] == ID_BITS'(c)) begin
            taken = SPACE_BITS'(stage_accept_words[g]);
            client_reserve[c] <= wrap_offset(SPACE_BITS'(stage_accept_start[g])
                                             + SPACE_BITS'(stage_accept_words[g]),
                                             region_words(stage_accept_span[g]));
          end
        end
        // a refused open packet gives its space back; its admission, if then still in flight, was the one above a
        // cycle earlier
        for (int g = 0; g < 2; g++) begin
          if (given_valid[g] && given_client[g] == ID_BITS'(c)) begin
            given = SPACE_BITS'(given_words[g]);
            client_reserve[c] <= given_start[g];
          end
        end
        if (idle[c]) begin
          client_free[c] <= region_words(span[c]);
          client_used[c] <= '0;
        end else begin
          client_free[c] <= client_free[c] - taken + given + SPACE_BITS'(release_count[c]);
          client_used[c] <= client_used[c] + taken - given - SPACE_BITS'(release_count[c]);
        end
      end
    end
  end

  // every packet ends with its last word before the next length word
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (stray_length == 2'b00)
        else $error("queue: length word inside an open packet");
    end
  end

endmodule
