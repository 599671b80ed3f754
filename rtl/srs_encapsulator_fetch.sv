module srs_encapsulator_fetch
  import srs_pkg::*;
#(
  parameter int BODY_DEPTH = 3,
  parameter int INDEX_BITS = (BODY_DEPTH > 1) ? $clog2(BODY_DEPTH) : 1
)
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   queue_phase,
  input  logic [1:0]                             sched_phase,
  input  logic                                   grant_toggle,
  input  logic [ID_BITS-1:0]                     grant_client,
  input  logic [ID_BITS-1:0]                     grant_trib,
  input  logic [LENGTH_BITS-1:0]                 grant_length,
  input  logic [TRIBS-1:0][1:0]                  slot_taken,
  input  logic [TRIBS-1:0]                       take,
  input  logic [TRIBS-1:0]                       consume,
  input  logic [TRIBS-1:0]                       consume_first,
  output logic [TRIBS-1:0]                       first_busy,
  output logic [TRIBS-1:0][1:0]                  first_sequence,
  output logic [TRIBS-1:0][1:0][LENGTH_BITS-1:0] slot_length,
  output logic [CLIENTS-1:0][1:0]                packet_fetched,
  output logic [3:0]                             fetch_valid,
  output logic [3:0][ID_BITS-1:0]                fetch_client,
  output logic [3:0][ID_BITS-1:0]                fetch_trib,
  output logic [3:0][FETCH_TAG_BITS-1:0]         fetch_tag,
  input  logic [FETCH_COUNT_BITS-1:0]            fetch_started
);

  localparam int WORDS_BITS = LENGTH_BITS - 3;
  localparam int ALLOC_BITS = $clog2(BODY_DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(BODY_DEPTH - 1);
  localparam logic [FETCH_TAG_BITS-1:0] TAG_ENTRY = FETCH_TAG_BITS'(BODY_DEPTH);

  // fetch phases of the packet in progress
  localparam logic [1:0] PHASE_LENGTH = 2'd0;
  localparam logic [1:0] PHASE_FIRST = 2'd1;
  localparam logic [1:0] PHASE_BODY = 2'd2;

  // tags: body entry index, first word, or length word with its slot
  localparam logic [FETCH_TAG_BITS-1:0] TAG_FIRST = 3'd4;
  localparam logic [FETCH_TAG_BITS-1:0] TAG_LENGTH = 3'd6;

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

  // grant decoded one-hot, with its word counts
  logic [TRIBS-1:0] grant_write;
  logic [ID_BITS-1:0] grant_client_held;
  logic [LENGTH_BITS-1:0] grant_length_held;
  logic [WORDS_BITS-1:0] grant_words;
  logic [WORDS_BITS-1:0] grant_body;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_write <= '0;
      grant_client_held <= '0;
      grant_length_held <= '0;
      grant_words <= '0;
      grant_body <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        grant_write[trib] <= grant_new && (grant_trib_sample == ID_BITS'(trib));
      end
      grant_client_held <= grant_client_sample;
      grant_length_held <= grant_length_sample;
      grant_words <= WORDS_BITS'(((LENGTH_BITS+1)'(grant_length_sample) + (LENGTH_BITS+1)'(15)) >> 4);
      grant_body <= WORDS_BITS'((grant_length_sample - LENGTH_BITS'(1)) >> 4);
    end
  end

  // body words of each slot, the words after the first
  logic [TRIBS-1:0][1:0][WORDS_BITS-1:0] slot_body;

  // per tributary: slots and the packet being fetched
  logic [TRIBS-1:0][1:0] grant_count;
  logic [TRIBS-1:0][1:0][ID_BITS-1:0] slot_client;
  logic [TRIBS-1:0][1:0][WORDS_BITS-1:0] slot_words;
  logic [TRIBS-1:0][1:0] fetch_count;
  logic [TRIBS-1:0][1:0] phase;
  logic [TRIBS-1:0][WORDS_BITS-1:0] body_left;
  logic [TRIBS-1:0][ID_BITS-1:0] body_client;
  logic [TRIBS-1:0][INDEX_BITS-1:0] write_index;
  logic [TRIBS-1:0][ALLOC_BITS-1:0] allocated;
  logic [TRIBS-1:0][1:0] body_sequence;
  logic [TRIBS-1:0] to_first;

  // picks, one-hot over tributaries per lane
  logic [1:0][TRIBS-1:0] pick;
  logic [TRIBS-1:0] picked;

  assign picked = pick[0] | pick[1];

  // a body word takes the first word entry only with the ring full
  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      to_first[trib] = allocated[trib] == ALLOC_BITS'(BODY_DEPTH) && !consume[trib];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= '0;
      slot_client <= '0;
      slot_length <= '0;
      slot_words <= '0;
      slot_body <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (grant_write[trib]) begin
          slot_client[trib][grant_count[trib][0]] <= grant_client_held;
          slot_length[trib][grant_count[trib][0]] <= grant_length_held;
          slot_words[trib][grant_count[trib][0]] <= grant_words;
          slot_body[trib][grant_count[trib][0]] <= grant_body;
          grant_count[trib] <= grant_count[trib] + 2'd1;
        end
      end
    end
  end

  // Each packet is fetched whole, length word, first word and body, before
  // the next one of the tributary starts, so a client's packets leave in
  // grant order. The body keeps its own client because the slot can be
  // granted again once its frame has started.
  // Once its frame has started, a packet's body word goes to the first word
  // entry when the ring is full. Its place in the body, modulo 4, is kept
  // for the reads, which look for it only after the word has come back.
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_count <= '0;
      phase <= '0;
      body_left <= '0;
      body_client <= '0;
      write_index <= '0;
      allocated <= '0;
      body_sequence <= '0;
      first_busy <= '0;
      first_sequence <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        logic [WORDS_BITS-1:0] words;
        logic body_pick;
        words = slot_words[trib][fetch_count[trib][0]];
        body_pick = picked[trib] && phase[trib] == PHASE_BODY;
        if (picked[trib]) begin
          case (phase[trib])
            PHASE_LENGTH: begin
              phase[trib] <= PHASE_FIRST;
            end
            PHASE_FIRST: begin
              if (words > WORDS_BITS'(1)) begin
                phase[trib] <= PHASE_BODY;
                body_left[trib] <= slot_body[trib][fetch_count[trib][0]];
                body_client[trib] <= slot_client[trib][fetch_count[trib][0]];
              end else begin
                phase[trib] <= PHASE_LENGTH;
                fetch_count[trib] <= fetch_count[trib] + 2'd1;
              end
            end
            default: begin
              body_left[trib] <= body_left[trib] - WORDS_BITS'(1);
              body_sequence[trib] <= body_sequence[trib] + 2'd1;
              if (to_first[trib]) begin
                first_sequence[trib] <= body_sequence[trib];
              end else begin
                write_index[trib] <= (write_index[trib] == LAST_INDEX) ? '0 : write_index[trib] + 1'b1;
              end
              if (body_left[trib] == WORDS_BITS'(1)) begin
                phase[trib] <= PHASE_LENGTH;
                fetch_count[trib] <= fetch_count[trib] + 2'd1;
              end
            end
          endcase
        end
        allocated[trib] <= allocated[trib] + ALLOC_BITS'(body_pick && !to_first[trib]) - ALLOC_BITS'(consume[trib]);
        first_busy[trib] <= (first_busy[trib] && !consume_first[trib]) || (body_pick && to_first[trib]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        assert (!(allocated[trib] == '0 && consume[trib]))
          else $error("encapsulator body count of tributary %0d out of range", trib);
        assert (!(!first_busy[trib] && consume_first[trib])
                && !(first_busy[trib] && picked[trib] && phase[trib] == PHASE_FIRST)
                && !(picked[trib] && phase[trib] == PHASE_BODY && allocated[trib] == ALLOC_BITS'(BODY_DEPTH) && !consume[trib]
                     && (first_busy[trib] || fetch_count[trib] == slot_taken[trib])))
          else $error("encapsulator first word entry of tributary %0d fetched while in use", trib);
      end
    end
  end

  // stage 1: candidates, each with the number of fetches in a row that its
  // registered state allows, capped at three
  logic [TRIBS-1:0][1:0] run;
  logic [TRIBS-1:0] urgent;
  logic [TRIBS-1:0] candidate_urgent;
  logic [TRIBS-1:0] candidate_one;
  logic [TRIBS-1:0] candidate_two;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic head;
      logic [WORDS_BITS-1:0] words;
      logic [WORDS_BITS-1:0] body;
      logic [ALLOC_BITS:0] free;
      logic [1:0] free_run;
      logic [1:0] body_run;
      logic first_free;
      logic first_spare;
      logic room;
      // a take on its way to slot_taken already frees the first word entry
      head = (fetch_count[trib] == slot_taken[trib]) && !take[trib];
      words = slot_words[trib][fetch_count[trib][0]];
      body = slot_body[trib][fetch_count[trib][0]];
      free = (ALLOC_BITS+1)'(BODY_DEPTH) - (ALLOC_BITS+1)'(allocated[trib]) + (ALLOC_BITS+1)'(consume[trib]);
      free_run = (free > (ALLOC_BITS+1)'(3)) ? 2'd3 : 2'(free);
      first_free = !first_busy[trib] || consume_first[trib];
      first_spare = first_free && !head;
      // A first word waits until the ring can take the body behind it, up to
      // the ring's size less one word. Otherwise a frame can start on a held
      // first word while its body still waits behind the last words of the
      // frame before.
      room = (free >= (ALLOC_BITS+1)'(BODY_DEPTH - 1)) || (WORDS_BITS'(free) + WORDS_BITS'(1) >= body);
      case (phase[trib])
        PHASE_LENGTH: begin
          if (fetch_count[trib] == grant_count[trib]) begin
            run[trib] = 2'd0;
          end else if (!head || !first_free || !room) begin
            run[trib] = 2'd1;
          end else if (words > WORDS_BITS'(1) && free_run != 2'd0) begin
            run[trib] = 2'd3;
          end else begin
            run[trib] = 2'd2;
          end
          urgent[trib] = head;
        end
        PHASE_FIRST: begin
          // the first word entry is free once the packet before has started and its body has left it
          body_run = (body > WORDS_BITS'(1) && free_run > 2'd1) ? 2'd2 : 2'(free_run != 2'd0);
          if (!head || !first_free || !room) begin
            run[trib] = 2'd0;
          end else if (words > WORDS_BITS'(1)) begin
            run[trib] = 2'd1 + body_run;
          end else begin
            run[trib] = 2'd1;
          end
          urgent[trib] = 1'b1;
        end
        default: begin
          body_run = (first_spare && free_run != 2'd3) ? free_run + 2'd1 : free_run;
          if (body_left[trib] < WORDS_BITS'(body_run)) begin
            run[trib] = 2'(body_left[trib]);
          end else begin
            run[trib] = body_run;
          end
          urgent[trib] = !head && (allocated[trib] < ALLOC_BITS'(consume[trib] ? 3 : 2) || first_free);
        end
      endcase
    end
  end

  // The state misses the picks of the last two cycles. The older one is taken
  // off the count here, and the newer one at the pick.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_urgent <= '0;
      candidate_one <= '0;
      candidate_two <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        candidate_urgent[trib] <= urgent[trib];
        candidate_one[trib] <= run[trib] > 2'(picked[trib]);
        candidate_two[trib] <= run[trib] > 2'(picked[trib]) + 2'd1;
      end
    end
  end

  // stage 2: picks from the urgent candidates first, the lowest index on
  // lane 0 and the highest on lane 1. A lane that no urgent candidate needs
  // goes to the others, so a packet's body can be fetched ahead of its frame
  // while other tributaries start theirs.
  logic [TRIBS-1:0] open;
  logic [TRIBS-1:0] open_urgent;
  logic [TRIBS-1:0] open_normal;
  logic [TRIBS-1:0] urgent_lower;
  logic [TRIBS-1:0] urgent_higher;
  logic [TRIBS-1:0] normal_lower;
  logic [TRIBS-1:0] normal_higher;
  logic urgent_pair;
  logic [TRIBS-1:0] lowest;
  logic [TRIBS-1:0] highest;
  logic [1:0][TRIBS-1:0] pick_next;
  logic [1:0] credit;

  always_comb begin
    open = (candidate_two & picked) | (candidate_one & ~picked);
    open_urgent = open & candidate_urgent;
    open_normal = open & ~candidate_urgent;
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic [TRIBS-1:0] below;
      logic [TRIBS-1:0] above;
      below = (TRIBS'(1) << trib) - TRIBS'(1);
      above = ~below & ~(TRIBS'(1) << trib);
      urgent_lower[trib] = |(open_urgent & below);
      urgent_higher[trib] = |(open_urgent & above);
      normal_lower[trib] = |(open_normal & below);
      normal_higher[trib] = |(open_normal & above);
    end
    urgent_pair = |(open_urgent & urgent_lower);
    if (|open_urgent) begin
      lowest = open_urgent & ~urgent_lower;
    end else begin
      lowest = open_normal & ~normal_lower;
    end
    if (urgent_pair) begin
      highest = open_urgent & ~urgent_higher;
    end else begin
      highest = open_normal & ~normal_higher;
    end
    pick_next[0] = lowest & {TRIBS{credit[0]}};
    pick_next[1] = highest & ~lowest & {TRIBS{credit[1]}};
  end

  // fetches not yet started in a bank
  // Every waiting fetch can aim at one bank, so their number is held to the
  // depth of one read queue. A pick counts from its register, and the queue
  // manager counts the starts in its own domain, so both counts run late and
  // the number here is never below the true one.
  logic [FETCH_COUNT_BITS-1:0] picked_count;
  logic [FETCH_COUNT_BITS-1:0] picked_total;
  logic [FETCH_COUNT_BITS-1:0] waiting;

  assign picked_total = picked_count + FETCH_COUNT_BITS'(|pick[0]) + FETCH_COUNT_BITS'(|pick[1]);
  assign waiting = picked_total - fetch_started;
  assign credit[0] = waiting < FETCH_COUNT_BITS'(FETCH_LIMIT);
  assign credit[1] = waiting < FETCH_COUNT_BITS'(FETCH_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_count <= '0;
    end else begin
      picked_count <= picked_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (waiting <= FETCH_COUNT_BITS'(FETCH_LIMIT))
        else $error("encapsulator has more than %0d fetches waiting for a bank", FETCH_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick <= '0;
    end else begin
      pick <= pick_next;
    end
  end

  // stage 3: fetch lanes from the picks
  logic [1:0] next_valid;
  logic [1:0][ID_BITS-1:0] next_client;
  logic [1:0][ID_BITS-1:0] next_trib;
  logic [1:0][FETCH_TAG_BITS-1:0] next_tag;
  logic [1:0] next_last;

  always_comb begin
    next_client = '0;
    next_trib = '0;
    next_tag = '0;
    next_last = '0;
    for (int lane = 0; lane < 2; lane++) begin
      next_valid[lane] = |pick[lane];
    end
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic slot;
      logic [ID_BITS-1:0] client;
      logic [FETCH_TAG_BITS-1:0] tag;
      logic last;
      slot = fetch_count[trib][0];
      case (phase[trib])
        PHASE_LENGTH: begin
          client = slot_client[trib][slot];
          tag = TAG_LENGTH | FETCH_TAG_BITS'(slot);
          last = 1'b0;
        end
        PHASE_FIRST: begin
          client = slot_client[trib][slot];
          tag = TAG_FIRST;
          last = (slot_words[trib][slot] == WORDS_BITS'(1));
        end
        default: begin
          client = body_client[trib];
          tag = to_first[trib] ? TAG_ENTRY : FETCH_TAG_BITS'(write_index[trib]);
          last = (body_left[trib] == WORDS_BITS'(1));
        end
      endcase
      for (int lane = 0; lane < 2; lane++) begin
        if (pick[lane][trib]) begin
          next_client[lane] = next_client[lane] | client;
          next_trib[lane] = next_trib[lane] | ID_BITS'(trib);
          next_tag[lane] = next_tag[lane] | tag;
          next_last[lane] = next_last[lane] | last;
        end
      end
    end
  end

  // fetches issued, one line cycle each
  logic [1:0] issue_valid;
  logic [1:0][ID_BITS-1:0] issue_client;
  logic [1:0][ID_BITS-1:0] issue_trib;
  logic [1:0][FETCH_TAG_BITS-1:0] issue_tag;
  logic [1:0] issue_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
      issue_client <= '0;
      issue_trib <= '0;
      issue_tag <= '0;
      issue_last <= '0;
    end else begin
      issue_valid <= next_valid;
      issue_client <= next_client;
      issue_trib <= next_trib;
      issue_tag <= next_tag;
      issue_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(issue_valid[0] && issue_valid[1] && issue_client[0] == issue_client[1]))
        else $error("encapsulator fetched client %0d on both lanes", issue_client[0]);
    end
  end

  // the fetches of two line cycles go to the queue manager together, written
  // at the line edge between two queue edges: lanes 0 and 1 the earlier cycle's,
  // lanes 2 and 3 the later one's, so that no queue edge meets a change
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
      fetch_client <= '0;
      fetch_trib <= '0;
      fetch_tag <= '0;
    end else if (queue_phase) begin
      fetch_valid <= {next_valid, issue_valid};
      fetch_client <= {next_client, issue_client};
      fetch_trib <= {next_trib, issue_trib};
      fetch_tag <= {next_tag, issue_tag};
    end
  end

  // packets whose last word has been fetched; the scheduler's copy changes
  // only at line edges on which clk_sched does not rise, and holds there the
  // count that the line edge before a scheduler edge writes
  logic [CLIENTS-1:0][1:0] fetched_count;
  logic [CLIENTS-1:0][1:0] fetched_next;

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      logic [1:0] increment;
      increment = 2'(issue_valid[0] && issue_last[0] && issue_client[0] == ID_BITS'(client))
                + 2'(issue_valid[1] && issue_last[1] && issue_client[1] == ID_BITS'(client));
      fetched_next[client] = fetched_count[client] + increment;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_count <= '0;
      packet_fetched <= '0;
    end else begin
      fetched_count <= fetched_next;
      if (sched_phase != 2'd3) begin
        packet_fetched <= fetched_next;
      end
    end
  end

endmodule
