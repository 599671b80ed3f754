module srs_encapsulator_fetch
  import srs_pkg::*;
#(
  parameter int BODY_DEPTH = 4,
  parameter int TAG_DEPTH = 16,
  parameter int INDEX_BITS = (BODY_DEPTH > 1) ? $clog2(BODY_DEPTH) : 1
)
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   grant_toggle,
  input  logic [ID_BITS-1:0]                     grant_client,
  input  logic [ID_BITS-1:0]                     grant_trib,
  input  logic [LENGTH_BITS-1:0]                 grant_length,
  input  logic [TRIBS-1:0][1:0]                  slot_taken,
  input  logic                                   consume_valid,
  input  logic [ID_BITS-1:0]                     consume_trib,
  output logic [TRIBS-1:0][1:0][LENGTH_BITS-1:0] slot_length,
  output logic [CLIENTS-1:0][1:0]                packet_fetched,
  output logic [1:0]                             fetch_valid,
  output logic [1:0][ID_BITS-1:0]                fetch_client,
  output logic [1:0][ID_BITS-1:0]                fetch_trib,
  input  logic [1:0]                             word_valid,
  input  logic [1:0][ID_BITS-1:0]                word_client,
  input  logic [1:0][ID_BITS-1:0]                word_trib,
  input  logic [1:0][WORD_BITS-1:0]              word_data,
  output logic [1:0]                             fill_valid,
  output logic [1:0]                             fill_first,
  output logic [1:0][ID_BITS-1:0]                fill_trib,
  output logic [1:0][INDEX_BITS-1:0]             fill_index,
  output logic [1:0][WORD_BITS-1:0]              fill_data
);

  localparam int WORDS_BITS = LENGTH_BITS - 3;
  localparam int ALLOC_BITS = $clog2(BODY_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(TAG_DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(BODY_DEPTH - 1);

  // tag kinds: where a returned word goes
  localparam logic [1:0] KIND_LENGTH = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_BODY = 2'd2;

  // grant capture, straight from the scheduler's registers
  logic grant_toggle_sample;
  logic grant_toggle_seen;
  logic [ID_BITS-1:0] grant_client_sample;
  logic [ID_BITS-1:0] grant_trib_sample;
  logic [LENGTH_BITS-1:0] grant_length_sample;
  logic grant_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_toggle_sample <= 1'b0;
      grant_toggle_seen <= 1'b0;
      grant_client_sample <= '0;
      grant_trib_sample <= '0;
      grant_length_sample <= '0;
    end else begin
      grant_toggle_sample <= grant_toggle;
      grant_toggle_seen <= grant_toggle_sample;
      grant_client_sample <= grant_client;
      grant_trib_sample <= grant_trib;
      grant_length_sample <= grant_length;
    end
  end

  assign grant_new = grant_toggle_sample != grant_toggle_seen;

  // per tributary: slots, head fetches, body cursor and room
  logic [TRIBS-1:0][1:0] grant_count;
  logic [TRIBS-1:0][1:0][ID_BITS-1:0] slot_client;
  logic [TRIBS-1:0][1:0][WORDS_BITS-1:0] slot_words;
  logic [TRIBS-1:0][1:0] head_count;
  logic [TRIBS-1:0] head_phase;
  logic [TRIBS-1:0][1:0] cursor;
  logic [TRIBS-1:0] body_active;
  logic [TRIBS-1:0][WORDS_BITS-1:0] body_left;
  logic [TRIBS-1:0][ID_BITS-1:0] body_client;
  logic [TRIBS-1:0][ALLOC_BITS-1:0] allocated;
  logic [TRIBS-1:0][INDEX_BITS-1:0] write_index;

  // picks of stage 2, one-hot over tributaries
  logic [TRIBS-1:0] body_pick;
  logic [TRIBS-1:0] head_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= '0;
      slot_client <= '0;
      slot_length <= '0;
      slot_words <= '0;
      head_count <= '0;
      head_phase <= '0;
      cursor <= '0;
      body_active <= '0;
      body_left <= '0;
      body_client <= '0;
      allocated <= '0;
      write_index <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (grant_new && grant_trib_sample == ID_BITS'(trib)) begin
          slot_client[trib][grant_count[trib][0]] <= grant_client_sample;
          slot_length[trib][grant_count[trib][0]] <= grant_length_sample;
          slot_words[trib][grant_count[trib][0]] <= WORDS_BITS'((LENGTH_BITS+1)'(grant_length_sample) + (LENGTH_BITS+1)'(15) >> 4);
          grant_count[trib] <= grant_count[trib] + 2'd1;
        end

        if (head_pick[trib]) begin
          head_phase[trib] <= !head_phase[trib];
          if (head_phase[trib]) begin
            head_count[trib] <= head_count[trib] + 2'd1;
          end
        end

        // the body of the cursor packet starts with its first data word fetch
        if (!body_active[trib] && cursor[trib] == head_count[trib] && head_pick[trib] && head_phase[trib]) begin
          if (slot_words[trib][cursor[trib][0]] > WORDS_BITS'(1)) begin
            body_active[trib] <= 1'b1;
            body_left[trib] <= slot_words[trib][cursor[trib][0]] - WORDS_BITS'(1);
            body_client[trib] <= slot_client[trib][cursor[trib][0]];
          end else begin
            cursor[trib] <= cursor[trib] + 2'd1;
          end
        end

        if (!body_active[trib] && cursor[trib] != head_count[trib]) begin
          if (slot_words[trib][cursor[trib][0]] > WORDS_BITS'(1)) begin
            body_active[trib] <= 1'b1;
            body_left[trib] <= slot_words[trib][cursor[trib][0]] - WORDS_BITS'(1);
            body_client[trib] <= slot_client[trib][cursor[trib][0]];
          end else begin
            cursor[trib] <= cursor[trib] + 2'd1;
          end
        end

        if (body_pick[trib]) begin
          body_left[trib] <= body_left[trib] - WORDS_BITS'(1);
          write_index[trib] <= (write_index[trib] == LAST_INDEX) ? '0 : write_index[trib] + 1'b1;
          if (body_left[trib] == WORDS_BITS'(1)) begin
            body_active[trib] <= 1'b0;
            cursor[trib] <= cursor[trib] + 2'd1;
          end
        end

        allocated[trib] <= allocated[trib] + ALLOC_BITS'(body_pick[trib]) - ALLOC_BITS'(consume_valid && consume_trib == ID_BITS'(trib));
      end
    end
  end

  // stage 1: candidates
  // A candidate is registered one cycle before its pick, so a tributary picked
  // in the cycle between uses the stricter set, which allows a second fetch.
  logic [TRIBS-1:0] body_ready;
  logic [TRIBS-1:0] body_ready_again;
  logic [TRIBS-1:0] body_urgent;
  logic [TRIBS-1:0] head_ready;
  logic [TRIBS-1:0] head_ready_again;
  logic [TRIBS-1:0] head_urgent;
  logic [TRIBS-1:0] body_starting;
  logic [TRIBS-1:0] head_following;
  logic [TRIBS-1:0] body_candidate;
  logic [TRIBS-1:0] body_candidate_again;
  logic [TRIBS-1:0] body_candidate_start;
  logic [TRIBS-1:0] head_candidate;
  logic [TRIBS-1:0] head_candidate_again;
  logic [TRIBS-1:0] head_candidate_follow;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic [1:0] distance;
      logic [ID_BITS-1:0] head_client;
      logic [ID_BITS-1:0] cursor_client;
      logic order_ok;

      body_ready[trib] = body_active[trib] && (allocated[trib] < ALLOC_BITS'(BODY_DEPTH));
      body_ready_again[trib] = body_active[trib] && (allocated[trib] < ALLOC_BITS'(BODY_DEPTH - 1)) && (body_left[trib] > WORDS_BITS'(1));
      body_urgent[trib] = (allocated[trib] + ALLOC_BITS'(2) <= ALLOC_BITS'(BODY_DEPTH));

      // a client's packets are fetched in grant order
      distance = head_count[trib] - cursor[trib];
      head_client = slot_client[trib][head_count[trib][0]];
      cursor_client = body_active[trib] ? body_client[trib] : slot_client[trib][cursor[trib][0]];
      case (distance)
        2'd0: order_ok = 1'b1;
        2'd1: order_ok = (cursor_client != head_client);
        default: order_ok = (cursor_client != head_client) && (slot_client[trib][!head_count[trib][0]] != head_client);
      endcase
      head_ready[trib] = (head_count[trib] != grant_count[trib]) && order_ok;
      head_ready_again[trib] = head_ready[trib] && !head_phase[trib];
      head_urgent[trib] = (head_count[trib] == slot_taken[trib]);

      // Two more candidates save the bubbles of a client that follows itself:
      // a body that starts with the first data word picked now, and a head
      // whose only wait is the last body word picked now.
      body_starting[trib] = !body_active[trib] && head_phase[trib] && (cursor[trib] == head_count[trib])
                          && (head_count[trib] != grant_count[trib])
                          && (slot_words[trib][cursor[trib][0]] > WORDS_BITS'(1))
                          && (allocated[trib] < ALLOC_BITS'(BODY_DEPTH));
      head_following[trib] = (head_count[trib] != grant_count[trib]) && !head_phase[trib] && (distance == 2'd1)
                           && body_active[trib] && (body_left[trib] == WORDS_BITS'(1)) && !order_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      body_candidate <= '0;
      body_candidate_again <= '0;
      body_candidate_start <= '0;
      head_candidate <= '0;
      head_candidate_again <= '0;
      head_candidate_follow <= '0;
    end else begin
      body_candidate_start <= body_starting;
      head_candidate_follow <= head_following;
      if (|(body_ready & body_urgent)) begin
        body_candidate <= body_ready & body_urgent;
        body_candidate_again <= body_ready_again & body_urgent;
      end else begin
        body_candidate <= body_ready;
        body_candidate_again <= body_ready_again;
      end
      if (|(head_ready & head_urgent)) begin
        head_candidate <= head_ready & head_urgent;
        head_candidate_again <= head_ready_again & head_urgent;
      end else begin
        head_candidate <= head_ready;
        head_candidate_again <= head_ready_again;
      end
    end
  end

  // stage 2: picks
  logic [TRIBS-1:0] body_picked_last;
  logic [TRIBS-1:0] head_picked_last;
  logic [TRIBS-1:0] body_open;
  logic [TRIBS-1:0] head_open;
  logic [TRIBS-1:0] body_first;
  logic [TRIBS-1:0] body_second;
  logic [TRIBS-1:0] head_first;
  logic [TRIBS-1:0] body_lower;
  logic [TRIBS-1:0] body_upper;
  logic [TRIBS-1:0] head_lower;
  logic second_ok;

  always_comb begin
    body_open = (body_candidate & ~body_picked_last) | (body_candidate_again & body_picked_last)
              | (body_candidate_start & head_picked_last);
    head_open = (head_candidate & ~head_picked_last) | (head_candidate_again & head_picked_last)
              | (head_candidate_follow & body_picked_last);
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic [TRIBS-1:0] below;
      below = (TRIBS'(1) << trib) - TRIBS'(1);
      body_lower[trib] = |(body_open & below);
      head_lower[trib] = |(head_open & below);
      body_upper[trib] = |(body_open & ~below & ~(TRIBS'(1) << trib));
    end
    body_first = body_open & ~body_lower;
    head_first = head_open & ~head_lower;
    second_ok = !(|head_open) && (body_first != (body_open & ~body_upper));
    body_second = second_ok ? (body_open & ~body_upper) : '0;
    body_pick = body_first | body_second;
    head_pick = head_first;
  end

  logic [TRIBS-1:0] lane0_body;
  logic [TRIBS-1:0] lane1_body;
  logic [TRIBS-1:0] lane1_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      body_picked_last <= '0;
      head_picked_last <= '0;
      lane0_body <= '0;
      lane1_body <= '0;
      lane1_head <= '0;
    end else begin
      body_picked_last <= body_pick;
      head_picked_last <= head_pick;
      lane0_body <= body_first;
      lane1_body <= body_second;
      lane1_head <= head_first;
    end
  end

  // stage 3: fetch lanes from the picks and the state they left
  logic [1:0] next_valid;
  logic [1:0][ID_BITS-1:0] next_client;
  logic [1:0][ID_BITS-1:0] next_trib;
  logic [1:0][1:0] next_kind;
  logic [1:0][INDEX_BITS-1:0] next_index;
  logic [1:0] next_last;

  always_comb begin
    next_valid[0] = |lane0_body;
    next_valid[1] = |lane1_body || |lane1_head;
    next_client = '0;
    next_trib = '0;
    next_kind = '0;
    next_index = '0;
    next_last = '0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic [INDEX_BITS-1:0] used_index;
      logic head_slot;
      logic [1:0] body_lanes;

      used_index = (write_index[trib] == '0) ? LAST_INDEX : write_index[trib] - 1'b1;
      body_lanes = {lane1_body[trib], lane0_body[trib]};
      for (int lane = 0; lane < 2; lane++) begin
        if (body_lanes[lane]) begin
          next_client[lane] = next_client[lane] | body_client[trib];
          next_trib[lane] = next_trib[lane] | ID_BITS'(trib);
          next_kind[lane] = next_kind[lane] | KIND_BODY;
          next_index[lane] = next_index[lane] | used_index;
          next_last[lane] = next_last[lane] | !body_active[trib];
        end
      end

      // phase 1 now means the length word went out, phase 0 the first data word
      head_slot = head_phase[trib] ? head_count[trib][0] : !head_count[trib][0];
      if (lane1_head[trib]) begin
        next_client[1] = next_client[1] | slot_client[trib][head_slot];
        next_trib[1] = next_trib[1] | ID_BITS'(trib);
        next_kind[1] = next_kind[1] | (head_phase[trib] ? KIND_LENGTH : KIND_FIRST);
        next_index[1] = next_index[1] | INDEX_BITS'(head_slot);
        next_last[1] = next_last[1] | (!head_phase[trib] && slot_words[trib][head_slot] == WORDS_BITS'(1));
      end
    end
  end

  logic [1:0][1:0] fetch_kind;
  logic [1:0][INDEX_BITS-1:0] fetch_index;
  logic [1:0] fetch_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
      fetch_client <= '0;
      fetch_trib <= '0;
      fetch_kind <= '0;
      fetch_index <= '0;
      fetch_last <= '0;
    end else begin
      fetch_valid <= next_valid;
      fetch_client <= next_client;
      fetch_trib <= next_trib;
      fetch_kind <= next_kind;
      fetch_index <= next_index;
      fetch_last <= next_last;
    end
  end

  // packets whose last word has been fetched
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_fetched <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        logic [1:0] increment;
        increment = 2'(fetch_valid[0] && fetch_last[0] && fetch_client[0] == ID_BITS'(client))
                  + 2'(fetch_valid[1] && fetch_last[1] && fetch_client[1] == ID_BITS'(client));
        packet_fetched[client] <= packet_fetched[client] + increment;
      end
    end
  end

  // tags of the fetches in flight, in fetch order per client
  logic [CLIENTS-1:0][TAG_DEPTH-1:0][1:0] tag_kind;
  logic [CLIENTS-1:0][TAG_DEPTH-1:0][INDEX_BITS-1:0] tag_index;
  logic [CLIENTS-1:0][POINTER_BITS:0] tag_write;
  logic [CLIENTS-1:0][POINTER_BITS:0] tag_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (fetch_valid[lane] && fetch_client[lane] == ID_BITS'(client)) begin
            tag_write[client] <= tag_write[client] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (fetch_valid[lane]) begin
        tag_kind[fetch_client[lane]][tag_write[fetch_client[lane]][POINTER_BITS-1:0]] <= fetch_kind[lane];
        tag_index[fetch_client[lane]][tag_write[fetch_client[lane]][POINTER_BITS-1:0]] <= fetch_index[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fetch_valid[0] && fetch_valid[1] && fetch_client[0] == fetch_client[1]))
        else $error("encapsulator fetched client %0d on both lanes", fetch_client[0]);
      for (int lane = 0; lane < 2; lane++) begin
        if (fetch_valid[lane]) begin
          assert (tag_write[fetch_client[lane]] - tag_read[fetch_client[lane]] < (POINTER_BITS+1)'(TAG_DEPTH))
            else $error("encapsulator tag queue of client %0d overflows", fetch_client[lane]);
        end
      end
    end
  end

  // returned words
  logic [1:0] return_valid;
  logic [1:0][ID_BITS-1:0] return_client;
  logic [1:0][ID_BITS-1:0] return_trib;
  logic [1:0][WORD_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
      return_client <= '0;
      return_trib <= '0;
    end else begin
      return_valid <= word_valid;
      return_client <= word_client;
      return_trib <= word_trib;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= word_data;
  end

  // Both lanes can return words of one client in one cycle, lane 0 first.
  logic [1:0][1:0] return_kind;
  logic [1:0][INDEX_BITS-1:0] return_index;
  logic return_same;

  always_comb begin
    return_same = return_valid[0] && return_valid[1] && return_client[0] == return_client[1];
    for (int lane = 0; lane < 2; lane++) begin
      logic [POINTER_BITS-1:0] position;
      position = tag_read[return_client[lane]][POINTER_BITS-1:0] + POINTER_BITS'(lane == 1 && return_same);
      return_kind[lane] = tag_kind[return_client[lane]][position];
      return_index[lane] = tag_index[return_client[lane]][position];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        tag_read[client] <= tag_read[client]
                          + (POINTER_BITS+1)'(return_valid[0] && return_client[0] == ID_BITS'(client))
                          + (POINTER_BITS+1)'(return_valid[1] && return_client[1] == ID_BITS'(client));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (return_valid[lane]) begin
          assert (tag_write[return_client[lane]] != tag_read[return_client[lane]])
            else $error("encapsulator got a word of client %0d that it did not fetch", return_client[lane]);
          if (return_kind[lane] == KIND_LENGTH) begin
            assert (return_data[lane][LENGTH_BITS-1:0] == slot_length[return_trib[lane]][return_index[lane][0]])
              else $error("encapsulator length word %0d differs from the grant on tributary %0d",
                          return_data[lane][LENGTH_BITS-1:0], return_trib[lane]);
          end
        end
      end
    end
  end

  // fills to the prefetched words
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= '0;
      fill_first <= '0;
      fill_trib <= '0;
      fill_index <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        fill_valid[lane] <= return_valid[lane] && return_kind[lane] != KIND_LENGTH;
        fill_first[lane] <= return_kind[lane] == KIND_FIRST;
        fill_trib[lane] <= return_trib[lane];
        fill_index[lane] <= return_index[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= return_data;
  end

endmodule
