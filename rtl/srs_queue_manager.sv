module srs_queue_manager
  import srs_pkg::*;
(
  input  logic                                  clk_line,
  input  logic                                  clk_queue,
  input  logic                                  line_reset,
  input  logic                                  queue_reset,
  input  logic                                  queue_phase,
  input  logic                                  scan_en,

  // regions
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      region_base,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      region_last,

  // words from the extractor
  input  logic [2:0]                            write_valid,
  input  logic [2:0]                            write_length,
  input  logic [2:0]                            write_last,
  input  logic [ID_BITS-1:0]                    write_trib,
  input  logic [2:0][ID_BITS-1:0]               write_client,
  input  logic [2:0][WORD_BITS-1:0]             write_data,

  // drops and length queues
  output logic [1:0][CLIENTS-1:0]               drop,
  output logic [1:0][CLIENTS-1:0]               drop_late,
  output logic [CLIENTS-1:0][1:0]               length_count,
  output logic [CLIENTS-1:0][LENGTH_BITS-1:0]   length_head,
  output logic [CLIENTS-1:0][LENGTH_BITS-1:0]   length_next,

  // grants
  input  logic                                  grant_toggle,
  input  logic [ID_BITS-1:0]                    grant_client,

  // fetches and returned words
  // fetches of two line cycles (lanes 0 and 1 the first), held by the
  // encapsulator from the line edge between two queue edges
  input  logic [3:0]                            fetch_valid,
  input  logic [3:0][ID_BITS-1:0]               fetch_client,
  input  logic [3:0][ID_BITS-1:0]               fetch_trib,
  input  logic [3:0][FETCH_TAG_BITS-1:0]        fetch_tag,
  input  logic [TRIBS-1:0]                      urgent_tribs,
  output logic [FETCH_COUNT_BITS-1:0]           fetch_started,
  output logic [1:0]                            word_valid,
  output logic [1:0][ID_BITS-1:0]               word_client,
  output logic [1:0][ID_BITS-1:0]               word_trib,
  output logic [1:0][FETCH_TAG_BITS-1:0]        word_tag,
  output logic [1:0][WORD_BITS-1:0]             word_data
);

  // A bank write queue of eight words; a packet whose word may find no room in its bank's queue is refused at that word
  // (specification, Queue manager). The depth is even for the queue's two ports.
  localparam int WRITE_URGENT = 3;
  localparam int WRITE_DEPTH = 8;
  localparam int SEQUENCE_BITS = 9;
  localparam int READ_DEPTH = FETCH_LIMIT;
  localparam int COMMIT_DEPTH = 32;
  localparam int COMMIT_LIMIT = 24;
  localparam int CHANNELS = 4;
  localparam int LINK_LSB = 32;
  localparam int LINK_PRESENT = LINK_LSB + LENGTH_BITS;

  // ingress lanes, line side. A queue edge takes two line cycles of lanes.
  // Every register that the queue domain reads changes only at a line edge
  // on which clk_queue does not rise (the end of a cycle with queue_phase
  // high), so a capture never depends on the order of the two clocks' edges
  // within one instant: the first cycle's lanes wait in ingress_* and move to
  // first_*, and the second cycle's lanes go straight to second_*.
  logic [2:0][LENGTH_BITS-1:0] arriving_value;
  logic [2:0] arriving_fits;
  logic [2:0][6:0] arriving_data_words;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      arriving_value[j] = write_data[j][LENGTH_BITS-1:0];
      arriving_fits[j] = arriving_value[j] >= LENGTH_BITS'(MIN_PACKET_BYTES)
                         && arriving_value[j] <= LENGTH_BITS'(MAX_PACKET_BYTES);
      arriving_data_words[j] = arriving_value[j][LENGTH_BITS-1:4] + 7'(arriving_value[j][3:0] != 4'd0);
    end
  end

  logic [2:0] ingress_valid;
  logic [2:0] ingress_length;
  logic [2:0] ingress_last;
  logic [ID_BITS-1:0] ingress_trib;
  logic [2:0][ID_BITS-1:0] ingress_client;
  logic [2:0][LENGTH_BITS-1:0] ingress_value;
  logic [2:0] ingress_fits;
  logic [2:0][6:0] ingress_data_words;
  logic [2:0] first_valid;
  logic [2:0] first_length;
  logic [2:0] first_last;
  logic [ID_BITS-1:0] first_trib;
  logic [2:0][ID_BITS-1:0] first_client;
  logic [2:0][LENGTH_BITS-1:0] first_value;
  logic [2:0] first_fits;
  logic [2:0][6:0] first_data_words;
  logic [2:0] second_valid;
  logic [2:0] second_length;
  logic [2:0] second_last;
  logic [ID_BITS-1:0] second_trib;
  logic [2:0][ID_BITS-1:0] second_client;
  logic [2:0][LENGTH_BITS-1:0] second_value;
  logic [2:0] second_fits;
  logic [2:0][6:0] second_data_words;

  // the first line cycle of a queue cycle, taken at the queue edge
  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      ingress_valid <= '0;
      ingress_length <= '0;
      ingress_last <= '0;
      ingress_trib <= '0;
      ingress_client <= '0;
    end else if (!queue_phase) begin
      ingress_valid <= write_valid;
      ingress_length <= write_length;
      ingress_last <= write_last;
      ingress_trib <= write_trib;
      ingress_client <= write_client;
    end
  end

  always_ff @(posedge clk_line) begin
    if (!queue_phase) begin
      ingress_value <= arriving_value;
      ingress_fits <= arriving_fits;
      ingress_data_words <= arriving_data_words;
    end
  end

  // both line cycles, held from the line edge between two queue edges
  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      first_valid <= '0;
      first_length <= '0;
      first_last <= '0;
      first_trib <= '0;
      first_client <= '0;
      second_valid <= '0;
      second_length <= '0;
      second_last <= '0;
      second_trib <= '0;
      second_client <= '0;
    end else if (queue_phase) begin
      first_valid <= ingress_valid;
      first_length <= ingress_length;
      first_last <= ingress_last;
      first_trib <= ingress_trib;
      first_client <= ingress_client;
      second_valid <= write_valid;
      second_length <= write_length;
      second_last <= write_last;
      second_trib <= write_trib;
      second_client <= write_client;
    end
  end

  always_ff @(posedge clk_line) begin
    if (queue_phase) begin
      first_value <= ingress_value;
      first_fits <= ingress_fits;
      first_data_words <= ingress_data_words;
      second_value <= arriving_value;
      second_fits <= arriving_fits;
      second_data_words <= arriving_data_words;
    end
  end

  // grants, line side; a pop is held for two line cycles, so exactly one queue
  // edge takes it. The grant toggles at a scheduler edge, which is a queue
  // edge, so the pop rises and falls only between queue edges.
  logic grant_toggle_line;
  logic grant_toggle_previous;
  logic [CLIENTS-1:0] pop_line;

  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      grant_toggle_line <= 1'b0;
      grant_toggle_previous <= 1'b0;
      pop_line <= '0;
    end else begin
      grant_toggle_line <= grant_toggle;
      grant_toggle_previous <= grant_toggle_line;
      for (int c = 0; c < CLIENTS; c++) begin
        pop_line[c] <= (grant_toggle != grant_toggle_line || grant_toggle_line != grant_toggle_previous)
                       && grant_client == ID_BITS'(c);
      end
    end
  end

  // regions in the queue domain
  logic [CLIENTS-1:0][ROW_BITS-1:0] base;
  logic [CLIENTS-1:0][ROW_BITS-1:0] last;
  logic [CLIENTS-1:0][ROW_BITS-1:0] span;

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      base <= '0;
      last <= '0;
      span <= '0;
    end else begin
      base <= region_base;
      last <= region_last;
      for (int c = 0; c < CLIENTS; c++) begin
        span[c] <= last[c] - base[c];
      end
    end
  end

  // admission
  logic [1:0][BANKS-1:0] write_spare;
  logic [CLIENTS-1:0] idle;
  logic [CLIENTS-1:0][2:0] release_count;
  logic completion_room;
  logic [5:0] lane_valid;
  logic [5:0][2:0] lane_bank;
  logic [5:0][ROW_BITS-1:0] lane_row;
  logic [1:0] complete_valid;
  logic [1:0][ID_BITS-1:0] complete_client;
  logic [1:0][LENGTH_BITS-1:0] complete_length;
  logic [1:0][LENGTH_BITS-1:0] complete_end;

  srs_queue_admit u_admit (
    .clk             (clk_queue),
    .reset           (queue_reset),
    .line_valid      ({second_valid, first_valid}),
    .line_length     ({second_length, first_length}),
    .line_last       ({second_last, first_last}),
    .line_trib       ({second_trib, first_trib}),
    .line_client     ({second_client, first_client}),
    .line_value      ({second_value, first_value}),
    .line_fits       ({second_fits, first_fits}),
    .line_data_words ({second_data_words, first_data_words}),
    .base            (base),
    .span            (span),
    .release_count   (release_count),
    .room            (completion_room),
    .idle            (idle),
    .spare           (write_spare),
    .drop            (drop),
    .drop_late       (drop_late),
    .lane_valid      (lane_valid),
    .lane_bank       (lane_bank),
    .lane_row        (lane_row),
    .commit_valid    (complete_valid),
    .commit_client   (complete_client),
    .commit_length   (complete_length),
    .commit_end      (complete_end)
  );

  // bank write queues
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][ROW_BITS-1:0] read_row;
  logic [BANKS-1:0] check_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] check_row;
  logic [BANKS-1:0] write_hazard;
  logic [BANKS-1:0] write_take;
  logic [BANKS-1:0] write_take_all;
  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0][ROW_BITS-1:0] write_row;
  logic [BANKS-1:0][WORD_BITS-1:0] write_bus;
  logic [SEQUENCE_BITS-1:0] write_head;
  logic [1:0] commit_valid;
  logic [1:0][ID_BITS-1:0] commit_client;
  logic [1:0][LENGTH_BITS-1:0] commit_length;
  logic [1:0][LENGTH_BITS-1:0] commit_end;
  logic [1:0][SEQUENCE_BITS-1:0] commit_pointer;
  logic [1:0] link_valid;
  logic [1:0][2:0] link_bank;
  logic [1:0][ROW_BITS-1:0] link_row;
  logic [1:0][LENGTH_BITS-1:0] link_length;
  logic [1:0][LENGTH_BITS-1:0] link_next;
  logic [1:0][WORD_BITS-1:0] link_data;

  // a linked length word: the packet's length, and the next packet's length with a present bit
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      link_data[k] = '0;
      link_data[k][LENGTH_BITS-1:0] = link_length[k];
      link_data[k][LINK_LSB +: LENGTH_BITS] = link_next[k];
      link_data[k][LINK_PRESENT] = 1'b1;
    end
  end

  srs_queue_write #(
    .DEPTH            (WRITE_DEPTH),
    .URGENT           (WRITE_URGENT),
    .SEQUENCE_BITS    (SEQUENCE_BITS)
  ) u_write (
    .clk_line         (clk_line),
    .queue_phase      (queue_phase),
    .clk              (clk_queue),
    .reset            (queue_reset),
    .scan_en          (scan_en),
    .write_data       (write_data),
    .lane_valid       (lane_valid),
    .lane_bank        (lane_bank),
    .lane_row         (lane_row),
    .link_valid       (link_valid),
    .link_bank        (link_bank),
    .link_row         (link_row),
    .link_data        (link_data),
    .complete_valid   (complete_valid),
    .complete_client  (complete_client),
    .complete_length  (complete_length),
    .complete_end     (complete_end),
    .commit_valid     (commit_valid),
    .commit_client    (commit_client),
    .commit_length    (commit_length),
    .commit_end       (commit_end),
    .commit_pointer   (commit_pointer),
    .read_enable      (read_enable),
    .check_valid      (check_valid),
    .check_row        (check_row),
    .hazard           (write_hazard),
    .take             (write_take),
    .take_all         (write_take_all),
    .spare            (write_spare),
    .write_enable     (write_enable),
    .write_row        (write_row),
    .write_data_bank  (write_bus),
    .head             (write_head)
  );

  // reads
  logic length_request;
  logic [ID_BITS-1:0] length_client;
  logic [2:0] length_bank;
  logic [ROW_BITS-1:0] length_row;
  logic length_grant;
  logic [CHANNELS-1:0] issue_valid;
  logic [CHANNELS-1:0] issue_length;
  logic [CHANNELS-1:0] issue_high;
  logic [CHANNELS-1:0][ID_BITS-1:0] issue_client;
  logic [CHANNELS-1:0][ID_BITS-1:0] issue_trib;
  logic [CHANNELS-1:0][FETCH_TAG_BITS-1:0] issue_tag;

  srs_queue_read #(
    .DEPTH              (READ_DEPTH)
  ) u_read (
    .clk                (clk_queue),
    .reset              (queue_reset),
    .line_fetch_valid   (fetch_valid),
    .line_fetch_client  (fetch_client),
    .line_fetch_trib    (fetch_trib),
    .line_fetch_tag     (fetch_tag),
    .line_urgent        (urgent_tribs),
    .base               (base),
    .last               (last),
    .idle               (idle),
    .length_request     (length_request),
    .length_client      (length_client),
    .length_bank        (length_bank),
    .length_row         (length_row),
    .length_grant       (length_grant),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .write_check_valid  (check_valid),
    .write_check_row    (check_row),
    .write_hazard       (write_hazard),
    .write_take         (write_take),
    .write_take_all     (write_take_all),
    .issue_valid        (issue_valid),
    .issue_length       (issue_length),
    .issue_high         (issue_high),
    .issue_client       (issue_client),
    .issue_trib         (issue_trib),
    .issue_tag          (issue_tag),
    .started            (fetch_started),
    .release_count      (release_count)
  );

  // banks; a read takes its bank before a write
  logic [BANKS-1:0][WORD_BITS-1:0] bank_read;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    srs_sram_256x128 u_bank (
      .clk           (clk_queue),
      .enable        (read_enable[b] || write_enable[b]),
      .write_enable  (!read_enable[b]),
      .address       (read_enable[b] ? read_row[b] : write_row[b]),
      .write_data    (write_bus[b]),
      .read_data     (bank_read[b])
    );
  end

  // returned words, registered out of the banks
  logic [CHANNELS-1:0] return_valid;
  logic [CHANNELS-1:0] return_length;
  logic [CHANNELS-1:0][ID_BITS-1:0] return_client;
  logic [CHANNELS-1:0][ID_BITS-1:0] return_trib;
  logic [CHANNELS-1:0][FETCH_TAG_BITS-1:0] return_tag;
  logic [CHANNELS-1:0][WORD_BITS-1:0] return_data;

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      return_valid <= '0;
      return_length <= '0;
      return_client <= '0;
      return_trib <= '0;
      return_tag <= '0;
    end else begin
      return_valid <= issue_valid & ~issue_length;
      return_length <= issue_valid & issue_length;
      return_client <= issue_client;
      return_trib <= issue_trib;
      return_tag <= issue_tag;
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int q = 0; q < CHANNELS; q++) begin
      if (issue_valid[q]) begin
        return_data[q] <= issue_high[q] ? bank_read[q + CHANNELS] : bank_read[q];
      end
    end
  end

  // length words read back
  logic length_return;
  logic [ID_BITS-1:0] length_return_client;
  logic [LENGTH_BITS-1:0] length_word;
  logic length_linked;
  logic [LENGTH_BITS-1:0] length_link;

  always_comb begin
    length_return = 1'b0;
    length_return_client = '0;
    length_word = '0;
    length_linked = 1'b0;
    length_link = '0;
    for (int q = 0; q < CHANNELS; q++) begin
      if (return_length[q]) begin
        length_return = 1'b1;
        length_return_client = return_client[q];
        length_word = return_data[q][LENGTH_BITS-1:0];
        length_linked = return_data[q][LINK_PRESENT];
        length_link = return_data[q][LINK_LSB +: LENGTH_BITS];
      end
    end
  end

  // length queues
  srs_queue_length #(
    .DEPTH                 (COMMIT_DEPTH),
    .LIMIT                 (COMMIT_LIMIT),
    .POINTER_BITS          (SEQUENCE_BITS)
  ) u_length (
    .clk                   (clk_queue),
    .reset                 (queue_reset),
    .commit_valid          (commit_valid),
    .commit_client         (commit_client),
    .commit_length         (commit_length),
    .commit_end            (commit_end),
    .commit_pointer        (commit_pointer),
    .buffer_head           (write_head),
    .room                  (completion_room),
    .base                  (base),
    .span                  (span),
    .idle                  (idle),
    .pop                   (pop_line),
    .length_request        (length_request),
    .length_client         (length_client),
    .length_bank           (length_bank),
    .length_row            (length_row),
    .length_grant          (length_grant),
    .length_return         (length_return),
    .length_return_client  (length_return_client),
    .length_word           (length_word),
    .length_linked         (length_linked),
    .length_link           (length_link),
    .link_valid            (link_valid),
    .link_bank             (link_bank),
    .link_row              (link_row),
    .link_length           (link_length),
    .link_next             (link_next),
    .length_count          (length_count),
    .length_head           (length_head),
    .length_next           (length_next)
  );

  // channels 0 and 1 leave in the first line cycle of a queue cycle, 2 and 3 in the second
  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      word_valid <= '0;
      word_client <= '0;
      word_trib <= '0;
      word_tag <= '0;
    end else if (queue_phase) begin
      word_valid <= return_valid[1:0];
      word_client <= {return_client[1], return_client[0]};
      word_trib <= {return_trib[1], return_trib[0]};
      word_tag <= {return_tag[1], return_tag[0]};
    end else begin
      word_valid <= return_valid[3:2];
      word_client <= {return_client[3], return_client[2]};
      word_trib <= {return_trib[3], return_trib[2]};
      word_tag <= {return_tag[3], return_tag[2]};
    end
  end

  always_ff @(posedge clk_line) begin
    if (queue_phase) begin
      word_data <= {return_data[1], return_data[0]};
    end else begin
      word_data <= {return_data[3], return_data[2]};
    end
  end

  // what the queue domain reads from the line domain changes only between queue edges
  assert property (@(posedge clk_line) disable iff (line_reset)
    !queue_phase |=> $stable(pop_line) && $stable(fetch_valid) && $stable(fetch_client)
                     && $stable(fetch_trib) && $stable(fetch_tag) && $stable(urgent_tribs))
    else $error("a line-domain input of the queue domain changed at a queue edge");

endmodule
