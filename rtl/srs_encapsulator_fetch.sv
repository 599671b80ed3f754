module srs_encapsulator_fetch
  import srs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        queue_phase,
  input  logic [1:0]                                  sched_phase,
  input  logic                                        grant_toggle,
  input  logic [ID_BITS-1:0]                          grant_client,
  input  logic [ID_BITS-1:0]                          grant_trib,
  input  logic [LENGTH_BITS-1:0]                      grant_length,
  input  logic [TRIBS-1:0][1:0]                       consumed,
  input  logic [TRIBS-1:0]                            requested,
  input  logic [1:0][TRIBS-1:0]                       requested_ahead,
  input  logic [TRIBS-1:0][RING-1:0]                  filled,
  input  logic [TRIBS-1:0][RING-1:0]                  filled_generation,
  input  logic [TRIBS-1:0]                            in_frame,
  output logic [TRIBS-1:0]                            settled,
  output logic [TRIBS-1:0][SLOTS-1:0][LENGTH_BITS-1:0] slot_length,
  output logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0]       fetch_count,
  output logic [TRIBS-1:0][RING-1:0]                  held,
  output logic [TRIBS-1:0][RING-1:0]                  urgent_fetched,
  output logic [TRIBS-1:0][RING_BITS:0]               allocated,
  output logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0]     packet_fetched,
  output logic [3:0]                                  fetch_valid,
  output logic [3:0][ID_BITS-1:0]                     fetch_client,
  output logic [3:0][ID_BITS-1:0]                     fetch_trib,
  output logic [3:0][FETCH_TAG_BITS-1:0]              fetch_tag,
  output logic [TRIBS-1:0]                            urgent_tribs,
  input  logic [FETCH_COUNT_BITS-1:0]                 fetch_started
);

  localparam int WORDS_BITS = LENGTH_BITS - 3;
  localparam int HELD_BITS = RING_BITS + 1;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [FETCH_TAG_BITS-1:0] TAG_LENGTH = FETCH_TAG_BITS'(1) << (RING_BITS + 1);

  // Fetches are served earliest deadline first. The deadline of a tributary
  // with a request in stages 1 to 3 is the number of words that its ring
  // keeps beyond the requests in stages 1 and 2. Any other tributary counts
  // DEADLINE_LEAD more, the margin that a ring requested in every cycle
  // needs, so that it goes first only where such a ring has words to spare;
  // a ring whose requests have just ended is one of them, so that it does
  // not keep the lanes from the ring that is requested now. A ring with a
  // frame in progress may fetch beyond the limit of idle rings, since its
  // next request reads its next word at once.
  localparam int DEADLINE_LEAD = 7;
  localparam int DEADLINE_LEVELS = RING + DEADLINE_LEAD + 1;
  localparam int DEADLINE_BITS = $clog2(DEADLINE_LEVELS);

  // A tributary can take up to two fetches in a cycle, and the choice for the
  // next cycle is made before this cycle's picks are known, so the count runs
  // to four to keep two fetches a cycle going.
  localparam int RUN_LIMIT = 4;

  // Tributaries that the calendar is not requesting fetch only while fewer
  // than IDLE_LIMIT fetches wait for a bank, which keeps three of the
  // FETCH_LIMIT places for the refills of requested rings.
  localparam int IDLE_LIMIT = 9;

  // A frame starts only on a settled ring: one whose allocation has held
  // SETTLE_KEPT words, or every word granted to it, for SETTLE_CYCLES line
  // cycles, so that the words allocated later are read SETTLE_KEPT places
  // on. The encapsulator also holds a frame back while one of its first
  // words waits on a fetch that the read channels do not serve first
  // (urgent_fetched below; specification, Encapsulator).
  localparam int SETTLE_KEPT = 8;
  localparam int SETTLE_CYCLES = 6;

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

  // grant decoded one-hot, with its word count
  logic [TRIBS-1:0] grant_write;
  logic [ID_BITS-1:0] grant_client_held;
  logic [LENGTH_BITS-1:0] grant_length_held;
  logic [WORDS_BITS-1:0] grant_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_write <= '0;
      grant_client_held <= '0;
      grant_length_held <= '0;
      grant_words <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        grant_write[trib] <= grant_new && (grant_trib_sample == ID_BITS'(trib));
      end
      grant_client_held <= grant_client_sample;
      grant_length_held <= grant_length_sample;
      grant_words <= WORDS_BITS'(((LENGTH_BITS+1)'(grant_length_sample) + (LENGTH_BITS+1)'(15)) >> 4);
    end
  end

  // next-packet slots of each tributary, filled in grant order
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] grant_count;
  logic [TRIBS-1:0][SLOTS-1:0][ID_BITS-1:0] slot_client;
  logic [TRIBS-1:0][SLOTS-1:0][WORDS_BITS-1:0] slot_words;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= '0;
      slot_client <= '0;
      slot_length <= '0;
      slot_words <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (grant_write[trib]) begin
          slot_client[trib][grant_count[trib][SLOT_BITS-1:0]] <= grant_client_held;
          slot_length[trib][grant_count[trib][SLOT_BITS-1:0]] <= grant_length_held;
          slot_words[trib][grant_count[trib][SLOT_BITS-1:0]] <= grant_words;
          grant_count[trib] <= grant_count[trib] + 1'b1;
        end
      end
    end
  end

  // Each tributary fetches its packets in slot order, the length word and
  // then every data word, into a ring of RING words in stream order. The
  // next packet is fetched as soon as it is granted and the ring has room,
  // so a frame can follow the one before it without a gap.
  logic [TRIBS-1:0] in_data;
  logic [TRIBS-1:0][WORDS_BITS-1:0] words_left;
  logic [TRIBS-1:0][ID_BITS-1:0] data_client;
  logic [TRIBS-1:0][RING_BITS-1:0] write_index;
  logic [TRIBS-1:0][RING-1:0] generation;
  logic [TRIBS-1:0][RING-1:0] returned;
  logic [TRIBS-1:0][RING-1:0] arrived;

  // words held, counting those that arrive in this cycle
  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      arrived[trib] = filled[trib] & ~(filled_generation[trib] ^ generation[trib]);
    end
  end

  assign held = returned | arrived;
  logic [TRIBS-1:0][RING_BITS-1:0] read_pointer;

  // fetches that each tributary can take in this cycle and the next
  logic [TRIBS-1:0][2:0] run;
  logic [TRIBS-1:0] expect_room;
  logic [TRIBS-1:0][DEADLINE_BITS-1:0] deadline;
  logic [TRIBS-1:0] requesting;
  logic idle_credit;
  logic [TRIBS-1:0][WORDS_BITS-1:0] packet_words;
  logic [TRIBS-1:0][ID_BITS-1:0] packet_client;
  logic [TRIBS-1:0] short_ring;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic [HELD_BITS-1:0] free;
      logic [HELD_BITS-1:0] kept;
      logic [HELD_BITS-1:0] room;
      logic [1:0] ahead;
      logic active;
      logic waiting_packet;
      kept = allocated[trib] - HELD_BITS'(consumed[trib]);
      free = HELD_BITS'(RING) - kept;
      waiting_packet = fetch_count[trib] != grant_count[trib];
      short_ring[trib] = kept < HELD_BITS'(SETTLE_KEPT) && (in_data[trib] || waiting_packet);
      packet_words[trib] = in_data[trib] ? words_left[trib] : slot_words[trib][fetch_count[trib][SLOT_BITS-1:0]];
      packet_client[trib] = in_data[trib] ? data_client[trib] : slot_client[trib][fetch_count[trib][SLOT_BITS-1:0]];
      room = (free < HELD_BITS'(RUN_LIMIT)) ? free : HELD_BITS'(RUN_LIMIT);
      if ({{(WORDS_BITS-HELD_BITS){1'b0}}, room} > packet_words[trib]) begin
        room = HELD_BITS'(packet_words[trib]);
      end
      if (!in_data[trib]) begin
        // the length word needs no room in the ring
        if (!waiting_packet) begin
          run[trib] = 3'd0;
        end else if (room >= HELD_BITS'(RUN_LIMIT)) begin
          run[trib] = 3'(RUN_LIMIT);
        end else begin
          run[trib] = 3'(room) + 3'd1;
        end
      end else begin
        run[trib] = 3'(room);
      end

      // A request in stage 2 reads a word in the next cycle, most often, so a
      // ring that is short of room is chosen for the place that the read will
      // free, and the pick then waits for the read.
      expect_room[trib] = requested_ahead[0][trib] && (in_data[trib] || waiting_packet)
                       && free < HELD_BITS'(RUN_LIMIT)
                       && {{(WORDS_BITS-HELD_BITS){1'b0}}, free} < packet_words[trib];

      // words kept beyond the requests in flight, saturated
      ahead = 2'(requested_ahead[0][trib]) + 2'(requested_ahead[1][trib]);
      // a ring with a frame in progress reads its next word at its next request
      active = requested[trib] || ahead != '0;
      requesting[trib] = active || in_frame[trib];
      if (kept < HELD_BITS'(ahead)) begin
        deadline[trib] = '0;
      end else if (active) begin
        deadline[trib] = DEADLINE_BITS'(kept - HELD_BITS'(ahead));
      end else begin
        deadline[trib] = DEADLINE_BITS'(kept) + DEADLINE_BITS'(DEADLINE_LEAD);
      end
    end
  end

  logic [TRIBS-1:0][2:0] settle;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (short_ring[trib]) begin
          settle[trib] <= '0;
        end else if (settle[trib] != 3'(SETTLE_CYCLES)) begin
          settle[trib] <= settle[trib] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      settled[trib] = settle[trib] == 3'(SETTLE_CYCLES);
    end
  end

  // Candidates are registered ahead of the picks. The fetch state already
  // holds the picks of the cycle before, so those are taken off here. The
  // candidates with the earliest deadline are the choice and the others are
  // spare. The deadlines are compared as thermometer codes: a level is
  // waiting when some candidate is due by it, and a tributary is earliest
  // when it is due by every waiting level.
  logic [TRIBS-1:0] choice;
  logic [TRIBS-1:0] spare;
  logic [TRIBS-1:0] two;
  logic [TRIBS-1:0] one_sure;
  logic [TRIBS-1:0] two_sure;
  logic [TRIBS-1:0] hoped;
  logic [TRIBS-1:0][1:0] picks_now;
  logic [TRIBS-1:0][DEADLINE_LEVELS-1:0] due;
  logic [DEADLINE_LEVELS-1:0] level_waiting;
  logic [TRIBS-1:0] earliest;

  always_comb begin
    level_waiting = '0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      for (int level = 0; level < DEADLINE_LEVELS; level++) begin
        due[trib][level] = deadline[trib] <= DEADLINE_BITS'(level);
        level_waiting[level] = level_waiting[level] | (due[trib][level] && (run[trib] != 3'd0 || expect_room[trib]));
      end
    end
    for (int trib = 0; trib < TRIBS; trib++) begin
      earliest[trib] = (level_waiting & ~due[trib]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choice <= '0;
      spare <= '0;
      two <= '0;
      one_sure <= '0;
      two_sure <= '0;
      hoped <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        logic one;
        logic allowed;
        one = run[trib] > 3'(picks_now[trib]);
        allowed = requesting[trib] || idle_credit;
        choice[trib] <= (one || expect_room[trib]) && earliest[trib] && allowed;
        spare[trib] <= (one || expect_room[trib]) && !earliest[trib] && allowed;
        two[trib] <= run[trib] > 3'(picks_now[trib]) + 3'd1 || (one && expect_room[trib]);
        one_sure[trib] <= one;
        two_sure[trib] <= run[trib] > 3'(picks_now[trib]) + 3'd1;
        hoped[trib] <= expect_room[trib];
      end
    end
  end

  // Lane 0 takes the first candidate above the last tributary served and
  // lane 1 the first at or below it, so that no tributary waits behind the
  // others. A candidate alone that can take two fetches gets both lanes. A
  // lane that the choice leaves free takes a spare candidate.
  logic [TRIBS-1:0] above;
  logic [TRIBS-1:0] at_or_below;
  logic [TRIBS-1:0] late;
  logic [TRIBS-1:0] early;
  logic [TRIBS-1:0] up_pick;
  logic [TRIBS-1:0] down_pick;
  logic [TRIBS-1:0] spare_late;
  logic [TRIBS-1:0] spare_early;
  logic [TRIBS-1:0] spare_up_pick;
  logic [TRIBS-1:0] spare_down_pick;
  logic [TRIBS-1:0] lane0_pick;
  logic [TRIBS-1:0] lane1_pick;
  logic [TRIBS-1:0] one_ready;
  logic [TRIBS-1:0] two_ready;
  logic [1:0] credit;

  function automatic logic [TRIBS-1:0] lowest_of(input logic [TRIBS-1:0] set);
    logic [TRIBS-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      result[trib] = set[trib] && !seen;
      seen = seen | set[trib];
    end
    return result;
  endfunction

  function automatic logic [TRIBS-1:0] highest_of(input logic [TRIBS-1:0] set);
    logic [TRIBS-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int trib = TRIBS - 1; trib >= 0; trib--) begin
      result[trib] = set[trib] && !seen;
      seen = seen | set[trib];
    end
    return result;
  endfunction

  assign late = choice & above;
  assign early = choice & at_or_below;
  assign up_pick = (late != '0) ? lowest_of(late) : lowest_of(choice);
  assign down_pick = (early != '0) ? highest_of(early) : highest_of(choice);
  assign spare_late = spare & above;
  assign spare_early = spare & at_or_below;
  assign spare_up_pick = (spare_late != '0) ? lowest_of(spare_late) : lowest_of(spare);
  assign spare_down_pick = (spare_early != '0) ? highest_of(spare_early) : highest_of(spare);

  always_comb begin
    if (choice != '0) begin
      lane0_pick = up_pick;
      if (down_pick != up_pick) begin
        lane1_pick = down_pick;
      end else if ((up_pick & two) != '0) begin
        lane1_pick = up_pick;
      end else begin
        lane1_pick = spare_up_pick;
      end
    end else begin
      lane0_pick = spare_up_pick;
      if (spare_down_pick != spare_up_pick) begin
        lane1_pick = spare_down_pick;
      end else begin
        lane1_pick = spare_up_pick & two;
      end
    end

    // a pick that counted on a read in this cycle goes only if the read was made
    for (int trib = 0; trib < TRIBS; trib++) begin
      one_ready[trib] = one_sure[trib] || (hoped[trib] && consumed[trib] != 2'd0);
      two_ready[trib] = two_sure[trib] || (one_sure[trib] && hoped[trib] && consumed[trib] != 2'd0);
      lane1_pick[trib] = lane1_pick[trib] && (lane0_pick[trib] ? two_ready[trib] : one_ready[trib]);
      lane0_pick[trib] = lane0_pick[trib] && one_ready[trib];
    end

    if (!credit[0]) begin
      lane0_pick = '0;
      lane1_pick = '0;
    end else if (!credit[1]) begin
      lane1_pick = '0;
    end
  end

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      picks_now[trib] = 2'(lane0_pick[trib]) + 2'(lane1_pick[trib]);
    end
  end

  // places above and at or below the tributary that lane 0 served last
  always_ff @(posedge clk) begin
    if (reset) begin
      above <= ~TRIBS'(1);
      at_or_below <= TRIBS'(1);
    end else if (lane0_pick != '0) begin
      logic seen;
      seen = 1'b0;
      for (int trib = 0; trib < TRIBS; trib++) begin
        at_or_below[trib] <= !seen;
        above[trib] <= seen;
        seen = seen | lane0_pick[trib];
      end
    end
  end

  // fetch state
  // An entry's generation turns over at each fetch into it, and a returned
  // word counts as held only with the generation of its fetch. A word that
  // was read out before it came back can then land after its entry has been
  // fetched into again without showing the new word as held. An entry also
  // notes whether its tributary had a request in stage 3 at the fetch, since
  // the read channels then serve that fetch first from its arrival on. The
  // note lasts while the tributary keeps a request in stages 1 to 3: once
  // none is left, the read channels no longer serve its fetches first, and
  // a fetch still waiting then has no bound on its return.
  logic [TRIBS-1:0] run_on;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      run_on[trib] = requested[trib] || requested_ahead[0][trib] || requested_ahead[1][trib];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_count <= '0;
      in_data <= '0;
      words_left <= '0;
      data_client <= '0;
      write_index <= '0;
      allocated <= '0;
      read_pointer <= '0;
      returned <= '0;
      generation <= '0;
      urgent_fetched <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        logic [1:0] picks;
        logic [1:0] data_picks;
        logic [WORDS_BITS-1:0] left;
        picks = picks_now[trib];
        data_picks = (!in_data[trib] && picks != 2'd0) ? picks - 2'd1 : picks;
        left = packet_words[trib] - WORDS_BITS'(data_picks);
        if (picks != 2'd0) begin
          data_client[trib] <= packet_client[trib];
          if (left == '0) begin
            in_data[trib] <= 1'b0;
            fetch_count[trib] <= fetch_count[trib] + 1'b1;
          end else begin
            in_data[trib] <= 1'b1;
            words_left[trib] <= left;
          end
        end
        write_index[trib] <= ring_step(write_index[trib], data_picks);
        allocated[trib] <= allocated[trib] + HELD_BITS'(data_picks) - HELD_BITS'(consumed[trib]);
        read_pointer[trib] <= ring_step(read_pointer[trib], consumed[trib]);
        for (int index = 0; index < RING; index++) begin
          logic gone;
          logic fetched;
          gone = (consumed[trib] != 2'd0 && read_pointer[trib] == RING_BITS'(index))
              || (consumed[trib] == 2'd2 && ring_step(read_pointer[trib], 2'd1) == RING_BITS'(index));
          fetched = (data_picks != 2'd0 && write_index[trib] == RING_BITS'(index))
                 || (data_picks == 2'd2 && ring_step(write_index[trib], 2'd1) == RING_BITS'(index));
          if (fetched) begin
            generation[trib][index] <= !generation[trib][index];
            urgent_fetched[trib][index] <= requested[trib];
            returned[trib][index] <= 1'b0;
          end else begin
            urgent_fetched[trib][index] <= urgent_fetched[trib][index] && run_on[trib];
            returned[trib][index] <= (returned[trib][index] && !gone) || arrived[trib][index];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        assert (allocated[trib] >= HELD_BITS'(consumed[trib]))
          else $error("encapsulator reads more words than tributary %0d holds", trib);
        assert (!(|(returned[trib] & arrived[trib])))
          else $error("encapsulator fills a held word of tributary %0d", trib);
      end
    end
  end

  // the fetches of each tributary in stream order
  logic [TRIBS-1:0][1:0][FETCH_TAG_BITS-1:0] trib_tag;
  logic [TRIBS-1:0][1:0] trib_last;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic [RING_BITS-1:0] second_index;
      logic [RING_BITS:0] first_entry;
      logic [RING_BITS:0] second_entry;
      second_index = ring_step(write_index[trib], 2'd1);
      first_entry = {!generation[trib][write_index[trib]], write_index[trib]};
      second_entry = {!generation[trib][second_index], second_index};
      if (!in_data[trib]) begin
        trib_tag[trib][0] = TAG_LENGTH;
        trib_tag[trib][1] = FETCH_TAG_BITS'(first_entry);
        trib_last[trib][0] = 1'b0;
        trib_last[trib][1] = packet_words[trib] == WORDS_BITS'(1);
      end else begin
        trib_tag[trib][0] = FETCH_TAG_BITS'(first_entry);
        trib_tag[trib][1] = FETCH_TAG_BITS'(second_entry);
        trib_last[trib][0] = words_left[trib] == WORDS_BITS'(1);
        trib_last[trib][1] = words_left[trib] == WORDS_BITS'(2);
      end
    end
  end

  // lanes from the picks; lane 1 takes the second fetch when both go to one tributary
  logic [1:0] next_valid;
  logic [1:0][ID_BITS-1:0] next_client;
  logic [1:0][ID_BITS-1:0] next_trib;
  logic [1:0][FETCH_TAG_BITS-1:0] next_tag;
  logic [1:0] next_last;
  logic lanes_shared;

  always_comb begin
    next_valid[0] = lane0_pick != '0;
    next_valid[1] = lane1_pick != '0;
    lanes_shared = (lane0_pick & lane1_pick) != '0;
    next_client = '0;
    next_trib = '0;
    next_tag = '0;
    next_last = '0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      if (lane0_pick[trib]) begin
        next_client[0] = next_client[0] | packet_client[trib];
        next_trib[0] = next_trib[0] | ID_BITS'(trib);
        next_tag[0] = next_tag[0] | trib_tag[trib][0];
        next_last[0] = next_last[0] | trib_last[trib][0];
      end
      if (lane1_pick[trib]) begin
        next_client[1] = next_client[1] | packet_client[trib];
        next_trib[1] = next_trib[1] | ID_BITS'(trib);
        next_tag[1] = next_tag[1] | trib_tag[trib][lanes_shared];
        next_last[1] = next_last[1] | trib_last[trib][lanes_shared];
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

  // tributaries whose fetches the read channels serve first, written with the fetch lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      urgent_tribs <= '0;
    end else if (queue_phase) begin
      urgent_tribs <= requested | requested_ahead[0] | requested_ahead[1];
    end
  end

  // fetches not yet started in a bank
  // Every waiting fetch can aim at one bank, so their number is held to the
  // depth of one read queue. A fetch counts from its issue register, and the
  // queue manager counts the starts in its own domain, so both counts run
  // late and the number here is never below the true one.
  logic [FETCH_COUNT_BITS-1:0] issued_count;
  logic [FETCH_COUNT_BITS-1:0] issued_total;
  logic [FETCH_COUNT_BITS-1:0] waiting;

  assign issued_total = issued_count + FETCH_COUNT_BITS'(issue_valid[0]) + FETCH_COUNT_BITS'(issue_valid[1]);
  assign waiting = issued_total - fetch_started;
  assign credit[0] = waiting < FETCH_COUNT_BITS'(FETCH_LIMIT);
  assign credit[1] = waiting < FETCH_COUNT_BITS'(FETCH_LIMIT - 1);
  assign idle_credit = waiting < FETCH_COUNT_BITS'(IDLE_LIMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_count <= '0;
    end else begin
      issued_count <= issued_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (waiting <= FETCH_COUNT_BITS'(FETCH_LIMIT))
        else $error("encapsulator has more than %0d fetches waiting for a bank", FETCH_LIMIT);
    end
  end

  // packets whose last word has been fetched; the scheduler's copy changes
  // only at line edges on which clk_sched does not rise, and holds there the
  // count that the line edge before a scheduler edge writes
  logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0] fetched_count;
  logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0] fetched_next;

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      logic [1:0] increment;
      increment = 2'(issue_valid[0] && issue_last[0] && issue_client[0] == ID_BITS'(client))
                + 2'(issue_valid[1] && issue_last[1] && issue_client[1] == ID_BITS'(client));
      fetched_next[client] = fetched_count[client] + SLOT_COUNT_BITS'(increment);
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
