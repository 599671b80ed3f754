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

  // banks that reads take, known early from the read queues and late in all
  input  logic [BANKS-1:0]                      read_enable,
  input  logic [BANKS-1:0]                      read_queued,
  output logic [3:0]                            check_high,
  output logic [3:0][ROW_BITS-1:0]              check_row,
  input  logic [3:0]                            hazard,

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

  // queue side: addresses of admitted words, the oldest first per channel
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0][2:0] entry_bank;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [POINTER_BITS-1:0] settled;
  logic [POINTER_BITS-1:0] line_tail_seen;

  logic [DEPTH-1:0] at_or_after_head;
  logic [CHANNELS-1:0][DEPTH-1:0] request;
  logic [CHANNELS-1:0][DEPTH-1:0] select;
  logic [DEPTH-1:0] written;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      at_or_after_head[e] = INDEX_BITS'(e) >= head[INDEX_BITS-1:0];
    end
    for (int q = 0; q < CHANNELS; q++) begin
      logic [DEPTH-1:0] later;
      logic found;
      for (int e = 0; e < DEPTH; e++) begin
        request[q][e] = entry_ready[e] && entry_bank[e][1:0] == 2'(q) && !read_queued[entry_bank[e]];
      end
      later = request[q] & at_or_after_head;
      if (later == '0) begin
        later = request[q];
      end
      found = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        select[q][e] = later[e] && !found;
        found = found | later[e];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < CHANNELS; q++) begin
      write_bus[q] = '0;
      check_high[q] = 1'b0;
      check_row[q] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        write_bus[q] = write_bus[q] | (entry_data[e] & {WORD_BITS{select[q][e]}});
        if (select[q][e]) begin
          check_high[q] = entry_bank[e][2];
          check_row[q] = entry_row[e];
        end
      end
    end
  end

  always_comb begin
    write_enable = '0;
    write_row = '0;
    written = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_row[b] = check_row[b % CHANNELS];
      for (int e = 0; e < DEPTH; e++) begin
        if (select[b % CHANNELS][e] && entry_bank[e][2] == (b >= CHANNELS) && !hazard[b % CHANNELS] && !read_enable[b]) begin
          write_enable[b] = 1'b1;
          written[e] = 1'b1;
        end
      end
    end
  end

  // the head is the oldest word not yet in its bank
  logic [POINTER_BITS-1:0] next_head;

  always_comb begin
    logic found;
    found = 1'b0;
    next_head = settled;
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_BITS-1:0] position;
      position = head + POINTER_BITS'(i);
      if (!found && POINTER_BITS'(i) < POINTER_BITS'(settled - head) && entry_ready[position[INDEX_BITS-1:0]]
          && !written[position[INDEX_BITS-1:0]]) begin
        found = 1'b1;
        next_head = position;
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      entry_ready <= '0;
      entry_bank <= '0;
      entry_row <= '0;
      settled <= '0;
      head <= '0;
      line_tail_seen <= '0;
      room <= 1'b0;
    end else begin
      entry_ready <= entry_ready & ~written;
      for (int lane = 0; lane < 6; lane++) begin
        if (lane_valid[lane]) begin
          entry_ready[lane_pointer[lane][INDEX_BITS-1:0]] <= 1'b1;
          entry_bank[lane_pointer[lane][INDEX_BITS-1:0]] <= lane_bank[lane];
          entry_row[lane_pointer[lane][INDEX_BITS-1:0]] <= lane_row[lane];
        end
      end
      settled <= lane_end;
      head <= next_head;
      line_tail_seen <= tail;
      room <= POINTER_BITS'(line_tail_seen - head) <= POINTER_BITS'(DEPTH - ROOM);
    end
  end

  always_ff @(posedge clk_line) begin
    if (!line_reset) begin
      assert (int'(POINTER_BITS'(tail - head)) <= DEPTH)
        else $error("queue: write buffer overflow");
    end
  end

endmodule
