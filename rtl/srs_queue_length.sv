module srs_queue_length
  import srs_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int LIMIT = 12,
  parameter int POINTER_BITS = 9
)
(
  input  logic                                  clk,
  input  logic                                  reset,

  // packets complete at the ingress
  input  logic [1:0]                            commit_valid,
  input  logic [1:0][ID_BITS-1:0]               commit_client,
  input  logic [1:0][LENGTH_BITS-1:0]           commit_length,
  input  logic [1:0][LENGTH_BITS-1:0]           commit_end,
  input  logic [1:0][POINTER_BITS-1:0]          commit_pointer,
  input  logic [POINTER_BITS-1:0]               buffer_head,
  output logic                                  room,

  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      base,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      span,
  input  logic [CLIENTS-1:0]                    idle,

  // grants as seen on the line side
  input  logic [CLIENTS-1:0]                    pop,

  // length word reads
  output logic                                  length_request,
  output logic [ID_BITS-1:0]                    length_client,
  output logic [2:0]                            length_bank,
  output logic [ROW_BITS-1:0]                   length_row,
  input  logic                                  length_grant,
  input  logic                                  length_return,
  input  logic [ID_BITS-1:0]                    length_return_client,
  input  logic [LENGTH_BITS-1:0]                length_word,

  output logic [CLIENTS-1:0][1:0]               length_count,
  output logic [CLIENTS-1:0][LENGTH_BITS-1:0]   length_head,
  output logic [CLIENTS-1:0][LENGTH_BITS-1:0]   length_next
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FIFO_BITS = INDEX_BITS + 1;
  localparam int OFFSET_BITS = LENGTH_BITS;
  localparam int SPACE_BITS = OFFSET_BITS + 1;
  localparam int PENDING_BITS = 9;

  // lengths held for each client, two of them shown to the scheduler
  localparam int LENGTHS = 6;
  localparam int HIDDEN = LENGTHS - 2;
  localparam int COUNT_BITS = $clog2(LENGTHS + 1);

  function automatic logic [SPACE_BITS-1:0] region_words(input logic [ROW_BITS-1:0] rows_less_one);
    return {({1'b0, rows_less_one} + 9'd1), 3'b000};
  endfunction

  function automatic logic [OFFSET_BITS-1:0] wrap_offset(input logic [SPACE_BITS-1:0] sum,
                                                         input logic [SPACE_BITS-1:0] size);
    logic [SPACE_BITS-1:0] wrapped;
    wrapped = (sum >= size) ? sum - size : sum;
    return wrapped[OFFSET_BITS-1:0];
  endfunction

  function automatic logic [6:0] packet_words(input logic [LENGTH_BITS-1:0] length);
    return length[LENGTH_BITS-1:4] + 7'(length[3:0] != 4'd0) + 7'd1;
  endfunction

  // completions wait until the write buffer head has passed their last word
  logic [DEPTH-1:0][ID_BITS-1:0] fifo_client;
  logic [DEPTH-1:0][LENGTH_BITS-1:0] fifo_length;
  logic [DEPTH-1:0][LENGTH_BITS-1:0] fifo_end;
  logic [DEPTH-1:0][POINTER_BITS-1:0] fifo_pointer;
  logic [FIFO_BITS-1:0] fifo_head;
  logic [FIFO_BITS-1:0] fifo_tail;
  logic [1:0] leaving;
  logic [1:0][ID_BITS-1:0] leaving_client;
  logic [1:0][LENGTH_BITS-1:0] leaving_length;
  logic [1:0][LENGTH_BITS-1:0] leaving_end;
  logic [1:0] written;
  logic [1:0][ID_BITS-1:0] written_client;
  logic [1:0][LENGTH_BITS-1:0] written_length;
  logic [1:0][LENGTH_BITS-1:0] written_end;
  logic [FIFO_BITS-1:0] fifo_pushed;

  // the two oldest entries are one even and one odd, so each half needs a single read
  always_comb begin
    logic [FIFO_BITS-1:0] filled;
    logic [INDEX_BITS-1:0] oldest;
    logic [1:0][INDEX_BITS-1:0] index;
    logic [1:0][ID_BITS-1:0] half_client;
    logic [1:0][LENGTH_BITS-1:0] half_length;
    logic [1:0][LENGTH_BITS-1:0] half_end;
    logic [1:0][POINTER_BITS-1:0] half_pointer;
    filled = fifo_tail - fifo_head;
    oldest = fifo_head[INDEX_BITS-1:0];
    index[0] = {oldest[INDEX_BITS-1:1] + (INDEX_BITS - 1)'(oldest[0]), 1'b0};
    index[1] = {oldest[INDEX_BITS-1:1], 1'b1};
    for (int h = 0; h < 2; h++) begin
      half_client[h] = fifo_client[index[h]];
      half_length[h] = fifo_length[index[h]];
      half_end[h] = fifo_end[index[h]];
      half_pointer[h] = fifo_pointer[index[h]];
    end
    leaving = '0;
    for (int k = 0; k < 2; k++) begin
      logic [POINTER_BITS-1:0] distance;
      logic half;
      half = (k == 1) != oldest[0];
      distance = buffer_head - half_pointer[half];
      leaving_client[k] = half_client[half];
      leaving_length[k] = half_length[half];
      leaving_end[k] = half_end[half];
      leaving[k] = FIFO_BITS'(k) < filled && distance != '0 && !distance[POINTER_BITS-1];
    end
    if (!leaving[0] || leaving_client[1] == leaving_client[0]) begin
      leaving[1] = 1'b0;
    end
    fifo_pushed = FIFO_BITS'(commit_valid[0]) + FIFO_BITS'(commit_valid[1]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      fifo_head <= fifo_head + FIFO_BITS'(leaving[0]) + FIFO_BITS'(leaving[1]);
      fifo_tail <= fifo_tail + fifo_pushed;
    end
  end

  // new packets are refused while the completion queue is nearly full, so open packets still find entries
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= FIFO_BITS'(fifo_tail - fifo_head) + fifo_pushed <= FIFO_BITS'(LIMIT);
    end
  end

  // completed packets reach the length queues a cycle after they leave the completion queue
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      written <= leaving;
    end
  end

  always_ff @(posedge clk) begin
    written_client <= leaving_client;
    written_length <= leaving_length;
    written_end <= leaving_end;
  end

  always_ff @(posedge clk) begin
    logic [FIFO_BITS-1:0] position;
    position = fifo_tail;
    for (int k = 0; k < 2; k++) begin
      if (commit_valid[k]) begin
        fifo_client[INDEX_BITS'(position)] <= commit_client[k];
        fifo_length[INDEX_BITS'(position)] <= commit_length[k];
        fifo_end[INDEX_BITS'(position)] <= commit_end[k];
        fifo_pointer[INDEX_BITS'(position)] <= commit_pointer[k];
        position = position + FIFO_BITS'(1);
      end
    end
  end

  // per client length queues; the entries behind the second, not shown, refill it at the pop
  // Lengths are read back from the queue one after the other, about one a
  // length word's read apart, which is slower than the frames of one client at
  // three quarters of the line rate. The hidden entries keep a client's
  // lengths coming from its completions while its backlog is small.
  logic [CLIENTS-1:0][COUNT_BITS-1:0] count;
  logic [CLIENTS-1:0][HIDDEN-1:0][LENGTH_BITS-1:0] hidden;
  logic [CLIENTS-1:0] full;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      full[c] = count[c] == COUNT_BITS'(LENGTHS);
    end
  end

  logic [CLIENTS-1:0][PENDING_BITS-1:0] pending;
  logic [CLIENTS-1:0][OFFSET_BITS-1:0] length_offset;
  logic [CLIENTS-1:0] reading;

  // offset after a length read back, one adder for all clients
  logic [OFFSET_BITS-1:0] return_offset;

  always_comb begin
    logic [OFFSET_BITS-1:0] offset;
    logic [ROW_BITS-1:0] rows;
    offset = '0;
    rows = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (length_return_client == ID_BITS'(c)) begin
        offset = length_offset[c];
        rows = span[c];
      end
    end
    return_offset = wrap_offset(SPACE_BITS'(offset) + SPACE_BITS'(packet_words(length_word)), region_words(rows));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      length_head <= '0;
      length_next <= '0;
      hidden <= '0;
      pending <= '0;
      length_offset <= '0;
      reading <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        logic [COUNT_BITS-1:0] filled;
        logic [LENGTH_BITS-1:0] head_value;
        logic [LENGTH_BITS-1:0] next_value;
        logic [HIDDEN-1:0][LENGTH_BITS-1:0] hidden_value;
        logic push;
        logic [LENGTH_BITS-1:0] push_value;
        logic [PENDING_BITS-1:0] waiting;
        logic [OFFSET_BITS-1:0] offset;
        logic returned;
        logic deferred;

        filled = count[c];
        head_value = length_head[c];
        next_value = length_next[c];
        hidden_value = hidden[c];
        waiting = pending[c];
        offset = length_offset[c];
        push = 1'b0;
        push_value = '0;
        returned = 1'b0;
        deferred = 1'b0;

        // length word read back
        if (length_return && length_return_client == ID_BITS'(c)) begin
          push = 1'b1;
          push_value = length_word;
          offset = return_offset;
          returned = 1'b1;
          reading[c] <= 1'b0;
        end

        // completions in order, straight in while nothing of the client waits
        for (int k = 0; k < 2; k++) begin
          if (written[k] && written_client[k] == ID_BITS'(c)) begin
            if (pending[c] == '0 && !full[c]) begin
              push = 1'b1;
              push_value = written_length[k];
              offset = written_end[k];
            end else begin
              deferred = 1'b1;
            end
          end
        end

        // the push goes in first, so a pop from the line side only picks the shifted entries
        if (push) begin
          if (filled == '0) begin
            head_value = push_value;
          end else if (filled == COUNT_BITS'(1)) begin
            next_value = push_value;
          end else begin
            hidden_value[filled - COUNT_BITS'(2)] = push_value;
          end
          filled = filled + 1'b1;
        end
        if (pop[c]) begin
          head_value = next_value;
          next_value = hidden_value[0];
          for (int h = 0; h < HIDDEN - 1; h++) begin
            hidden_value[h] = hidden_value[h + 1];
          end
          filled = filled - 1'b1;
        end

        if (length_request && length_grant && length_client == ID_BITS'(c)) begin
          reading[c] <= 1'b1;
        end

        if (idle[c]) begin
          offset = '0;
        end

        count[c] <= filled;
        length_head[c] <= head_value;
        length_next[c] <= next_value;
        hidden[c] <= hidden_value;
        if (deferred && !returned) begin
          waiting = pending[c] + PENDING_BITS'(1);
        end else if (returned && !deferred) begin
          waiting = pending[c] - PENDING_BITS'(1);
        end
        pending[c] <= waiting;
        length_offset[c] <= offset;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      length_count[c] = (count[c] > COUNT_BITS'(2)) ? 2'd2 : 2'(count[c]);
    end
  end

  // next length word to read
  logic pick_found;
  logic [ID_BITS-1:0] pick_client;
  logic [OFFSET_BITS-1:0] pick_offset;
  logic [ROW_BITS-1:0] pick_base;

  always_comb begin
    pick_found = 1'b0;
    pick_client = '0;
    pick_offset = '0;
    pick_base = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (pending[c] != '0 && !reading[c] && !full[c]
          && !(length_request && length_client == ID_BITS'(c))) begin
        pick_found = 1'b1;
        pick_client = ID_BITS'(c);
        pick_offset = length_offset[c];
        pick_base = base[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      length_request <= 1'b0;
      length_client <= '0;
      length_bank <= '0;
      length_row <= '0;
    end else if (!length_request || length_grant) begin
      length_request <= pick_found;
      length_client <= pick_client;
      length_bank <= pick_offset[2:0] + pick_client[2:0];
      length_row <= pick_base + pick_offset[OFFSET_BITS-1:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int c = 0; c < CLIENTS; c++) begin
        assert (!(pop[c] && count[c] == '0))
          else $error("queue: grant for client %0d with an empty length queue", c);
      end
      assert (FIFO_BITS'(fifo_tail - fifo_head) + fifo_pushed <= FIFO_BITS'(DEPTH))
        else $error("queue: completion queue overflow");
    end
  end

endmodule
