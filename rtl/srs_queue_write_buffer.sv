module srs_queue_write_buffer
  import srs_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ROOM = 6,
  parameter int POINTER_BITS = $clog2(DEPTH) + 4
)
(
  input  logic                                  clk_line,
  input  logic                                  clk_queue,
  input  logic                                  line_reset,
  input  logic                                  queue_reset,

  // words from the extractor, every valid lane takes an entry
  input  logic [2:0]                            line_valid,
  input  logic [2:0][WORD_BITS-1:0]             line_data,
  output logic [2:0][POINTER_BITS-1:0]          line_pointer,
  output logic [POINTER_BITS-1:0]               line_tail,

  // admitted words, addressed
  input  logic [5:0]                            lane_valid,
  input  logic [5:0][POINTER_BITS-1:0]          lane_pointer,
  input  logic [5:0][2:0]                       lane_bank,
  input  logic [5:0][ROW_BITS-1:0]              lane_row,
  input  logic [POINTER_BITS-1:0]               lane_end,

  // banks that reads take, and the rows that writes would take
  input  logic [BANKS-1:0]                      read_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]        check_row,
  input  logic [BANKS-1:0]                      hazard,

  output logic [POINTER_BITS-1:0]               head,
  output logic                                  room,

  // one write per channel, channel k serves banks k and k + 4
  output logic [BANKS-1:0]                      write_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]        write_row,
  output logic [3:0][WORD_BITS-1:0]             write_bus
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int CHANNELS = 4;

  // line side: words land in order at the tail
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_data;
  logic [POINTER_BITS-1:0] tail;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      line_pointer[j] = tail + POINTER_BITS'(j);
    end
  end

  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      tail <= '0;
    end else begin
      tail <= tail + POINTER_BITS'(line_valid[0]) + POINTER_BITS'(line_valid[1]) + POINTER_BITS'(line_valid[2]);
    end
  end

  always_ff @(posedge clk_line) begin
    for (int j = 0; j < 3; j++) begin
      if (line_valid[j]) begin
        entry_data[line_pointer[j][INDEX_BITS-1:0]] <= line_data[j];
      end
    end
  end

  assign line_tail = tail;

  // queue side: addresses of admitted words, the oldest first per bank
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0][2:0] entry_bank;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [POINTER_BITS-1:0] settled;
  logic [POINTER_BITS-1:0] line_tail_seen;

  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] request,
                                              input logic [DEPTH-1:0] after_head);
    logic [DEPTH-1:0] later;
    logic [DEPTH-1:0] first;
    logic found;
    later = request & after_head;
    if (later == '0) begin
      later = request;
    end
    found = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      first[e] = later[e] && !found;
      found = found | later[e];
    end
    return first;
  endfunction

  logic [DEPTH-1:0] at_or_after_head;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      at_or_after_head[e] = INDEX_BITS'(e) >= head[INDEX_BITS-1:0];
    end
  end

  // each bank's next word is chosen a cycle ahead, from registered state
  logic [BANKS-1:0][DEPTH-1:0] staged;
  logic [BANKS-1:0] staged_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] staged_row;
  logic [BANKS-1:0] bank_written;
  logic [BANKS-1:0][DEPTH-1:0] first_pick;
  logic [BANKS-1:0][DEPTH-1:0] second_pick;
  logic [BANKS-1:0][ROW_BITS-1:0] first_row;
  logic [BANKS-1:0][ROW_BITS-1:0] second_row;
  logic [CHANNELS-1:0] staged_high_first;
  logic [CHANNELS-1:0][1:0][1:0] high_first;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [DEPTH-1:0] request;
      for (int e = 0; e < DEPTH; e++) begin
        request[e] = entry_ready[e] && entry_bank[e] == 3'(b);
      end
      first_pick[b] = oldest(request, at_or_after_head);
      second_pick[b] = oldest(request & ~staged[b], at_or_after_head);
      first_row[b] = '0;
      second_row[b] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (first_pick[b][e]) begin
          first_row[b] = entry_row[e];
        end
        if (second_pick[b][e]) begin
          second_row[b] = entry_row[e];
        end
      end
    end
  end

  // which of a channel's two next words is older, for each way the writes of this cycle can go
  always_comb begin
    for (int q = 0; q < CHANNELS; q++) begin
      for (int low = 0; low < 2; low++) begin
        for (int high = 0; high < 2; high++) begin
          logic [DEPTH-1:0] low_pick;
          logic [DEPTH-1:0] high_pick;
          low_pick = low == 1 ? second_pick[q] : first_pick[q];
          high_pick = high == 1 ? second_pick[q + CHANNELS] : first_pick[q + CHANNELS];
          high_first[q][low][high] = (oldest(low_pick | high_pick, at_or_after_head) & high_pick) != '0;
        end
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int q = 0; q < CHANNELS; q++) begin
      staged_high_first[q] <= high_first[q][bank_written[q]][bank_written[q + CHANNELS]];
    end
  end

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      staged <= '0;
      staged_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        staged[b] <= bank_written[b] ? second_pick[b] : first_pick[b];
        staged_valid[b] <= (bank_written[b] ? second_pick[b] : first_pick[b]) != '0;
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int b = 0; b < BANKS; b++) begin
      staged_row[b] <= bank_written[b] ? second_row[b] : first_row[b];
    end
  end

  assign check_row = staged_row;

  // each channel writes the older of its two staged words that no read and no queued read of its place stops
  logic [DEPTH-1:0] written;

  always_comb begin
    bank_written = '0;
    written = '0;
    for (int q = 0; q < CHANNELS; q++) begin
      logic low_ready;
      logic high_ready;
      logic take_high;
      logic [DEPTH-1:0] chosen;
      low_ready = staged_valid[q] && !hazard[q] && !read_enable[q];
      high_ready = staged_valid[q + CHANNELS] && !hazard[q + CHANNELS] && !read_enable[q + CHANNELS];
      take_high = high_ready && (!low_ready || staged_high_first[q]);
      chosen = take_high ? staged[q + CHANNELS] : staged[q];
      bank_written[q] = low_ready && !take_high;
      bank_written[q + CHANNELS] = take_high;
      if (low_ready || high_ready) begin
        written = written | chosen;
      end
      write_bus[q] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        write_bus[q] = write_bus[q] | (entry_data[e] & {WORD_BITS{chosen[e]}});
      end
    end
    write_enable = bank_written;
    write_row = staged_row;
  end

  // the head is the oldest word not yet in its bank; every ready word lies between head and settled
  function automatic logic [INDEX_BITS-1:0] encode(input logic [DEPTH-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (one_hot[e]) begin
        index = INDEX_BITS'(e);
      end
    end
    return index;
  endfunction

  // both the oldest ready word and the one after it are found from registered state, and the write of the oldest picks late
  logic [DEPTH-1:0] head_first;
  logic [DEPTH-1:0] head_second;
  logic [POINTER_BITS-1:0] head_if_kept;
  logic [POINTER_BITS-1:0] head_if_written;
  logic [POINTER_BITS-1:0] next_head;

  always_comb begin
    head_first = oldest(entry_ready, at_or_after_head);
    head_second = oldest(entry_ready & ~head_first, at_or_after_head);
    head_if_kept = settled;
    if (head_first != '0) begin
      head_if_kept = head + POINTER_BITS'(INDEX_BITS'(encode(head_first) - head[INDEX_BITS-1:0]));
    end
    head_if_written = settled;
    if (head_second != '0) begin
      head_if_written = head + POINTER_BITS'(INDEX_BITS'(encode(head_second) - head[INDEX_BITS-1:0]));
    end
    next_head = (written & head_first) != '0 ? head_if_written : head_if_kept;
  end

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      entry_ready <= '0;
      settled <= '0;
      head <= '0;
      line_tail_seen <= '0;
      room <= 1'b0;
    end else begin
      entry_ready <= entry_ready & ~written;
      for (int lane = 0; lane < 6; lane++) begin
        if (lane_valid[lane]) begin
          entry_ready[lane_pointer[lane][INDEX_BITS-1:0]] <= 1'b1;
        end
      end
      settled <= lane_end;
      head <= next_head;
      line_tail_seen <= tail;
      room <= POINTER_BITS'(line_tail_seen - head) <= POINTER_BITS'(DEPTH - ROOM);
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int lane = 0; lane < 6; lane++) begin
      if (lane_valid[lane]) begin
        entry_bank[lane_pointer[lane][INDEX_BITS-1:0]] <= lane_bank[lane];
        entry_row[lane_pointer[lane][INDEX_BITS-1:0]] <= lane_row[lane];
      end
    end
  end

  always_ff @(posedge clk_line) begin
    if (!line_reset) begin
      assert (int'(POINTER_BITS'(tail - head)) <= DEPTH)
        else $error("queue: write buffer overflow");
    end
  end

endmodule
