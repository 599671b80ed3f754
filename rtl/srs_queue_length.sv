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
  input  logic                                  length_linked,
  input  logic [LENGTH_BITS-1:0]                length_link,

  // next lengths written into the length words of waiting packets
  output logic [1:0]                            link_valid,
  output logic [1:0][2:0]                       link_bank,
  output logic [1:0][ROW_BITS-1:0]              link_row,
  output logic [1:0][LENGTH_BITS-1:0]           link_length,
  output logic [1:0][LENGTH_BITS-1:0]           link_next,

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

  function automatic logic [OFFSET_BITS-1:0] unwrap_offset(input logic [OFFSET_BITS-1:0] offset,
                                                           input logic [6:0] words,
                                                           input logic [SPACE_BITS-1:0] size);
    logic [SPACE_BITS-1:0] difference;
    difference = SPACE_BITS'(offset) - SPACE_BITS'(words);
    if (difference[SPACE_BITS-1]) begin
      difference = difference + size;
    end
    return difference[OFFSET_BITS-1:0];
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
  logic [1:0][OFFSET_BITS-1:0] written_start;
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
    for (int k = 0; k < 2; k++) begin
      logic [ROW_BITS-1:0] rows;
      rows = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (leaving_client[k] == ID_BITS'(c)) begin
          rows = span[c];
        end
      end
      written_start[k] <= unwrap_offset(leaving_end[k], packet_words(leaving_length[k]), region_words(rows));
    end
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
  logic [CLIENTS-1:0][COUNT_BITS-1:0] count;
  logic [CLIENTS-1:0][HIDDEN-1:0][LENGTH_BITS-1:0] hidden;
  logic [CLIENTS-1:0] full;
  logic [CLIENTS-1:0] crowded;

  // a read is started only with room for the two lengths that a linked length word gives
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      full[c] = count[c] == COUNT_BITS'(LENGTHS);
      crowded[c] = count[c] > COUNT_BITS'(LENGTHS - 2);
    end
  end

  logic [CLIENTS-1:0][PENDING_BITS-1:0] pending;
  logic [CLIENTS-1:0][OFFSET_BITS-1:0] length_offset;
  logic [CLIENTS-1:0] reading;

  // start and length of each client's latest completed packet
  logic [CLIENTS-1:0][OFFSET_BITS-1:0] latest_start;
  logic [CLIENTS-1:0][LENGTH_BITS-1:0] latest_length;

  // offset after a length read back, one adder for all clients
  logic [OFFSET_BITS-1:0] return_offset;
  logic [ROW_BITS-1:0] return_base;
  logic chain;

  always_comb begin
    logic [OFFSET_BITS-1:0] offset;
    logic [ROW_BITS-1:0] rows;
    logic [7:0] words;
    logic [PENDING_BITS-1:0] waiting;
    logic [COUNT_BITS-1:0] filled;
    logic popped;
    offset = '0;
    rows = '0;
    return_base = '0;
    waiting = '0;
    filled = '0;
    popped = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (length_return_client == ID_BITS'(c)) begin
        offset = length_offset[c];
        rows = span[c];
        return_base = base[c];
        waiting = pending[c];
        filled = count[c];
        popped = pop[c];
      end
    end

    // the next read of the same client leaves straight from the return, a queue cycle before the pick could take it
    chain = length_return && waiting > PENDING_BITS'(1) + PENDING_BITS'(length_linked)
            && filled + COUNT_BITS'(length_linked) <= COUNT_BITS'(LENGTHS - 3) + COUNT_BITS'(popped);

    // both packets lie in the queue at once, so the sum stays below twice the region
    words = 8'(packet_words(length_word)) + (length_linked ? 8'(packet_words(length_link)) : 8'd0);
    return_offset = wrap_offset(SPACE_BITS'(offset) + SPACE_BITS'(words), region_words(rows));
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
        logic [LENGTHS-1:0][LENGTH_BITS-1:0] entry;
        logic [1:0] push;
        logic [1:0][LENGTH_BITS-1:0] push_value;
        logic [PENDING_BITS-1:0] waiting;
        logic [OFFSET_BITS-1:0] offset;
        logic [1:0] returned;
        logic deferred;

        filled = count[c];
        entry = {hidden[c], length_next[c], length_head[c]};
        waiting = pending[c];
        offset = length_offset[c];
        push = '0;
        push_value = '0;
        returned = '0;
        deferred = 1'b0;

        // length word read back, with the next packet's length when a link reached it first
        if (length_return && length_return_client == ID_BITS'(c)) begin
          push = {length_linked, 1'b1};
          push_value = {length_link, length_word};
          offset = return_offset;
          returned = {length_linked, 1'b1};
          reading[c] <= 1'b0;
        end

        // completions in order, straight in while nothing of the client waits
        for (int k = 0; k < 2; k++) begin
          if (written[k] && written_client[k] == ID_BITS'(c)) begin
            if (pending[c] == '0 && !full[c]) begin
              push[0] = 1'b1;
              push_value[0] = written_length[k];
              offset = written_end[k];
            end else begin
              deferred = 1'b1;
            end
          end
        end

        // the pushes go in first, so a pop from the line side only picks the shifted entries
        for (int j = 0; j < 2; j++) begin
          if (push[j]) begin
            entry[filled] = push_value[j];
            filled = filled + 1'b1;
          end
        end
        if (pop[c]) begin
          for (int e = 0; e < LENGTHS - 1; e++) begin
            entry[e] = entry[e + 1];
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
        length_head[c] <= entry[0];
        length_next[c] <= entry[1];
        hidden[c] <= entry[LENGTHS-1:2];
        waiting = waiting + PENDING_BITS'(deferred) - PENDING_BITS'(returned[0]) - PENDING_BITS'(returned[1]);
        pending[c] <= waiting;
        length_offset[c] <= offset;
      end
    end
  end

  // A completion that waits behind a waiting packet writes its length into that packet's length word, so one read
  // gives both lengths. The link enters its bank's write queue behind every earlier write and ahead of any later
  // write to the same place, and is dropped when the bank queue takes two other words in that cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (written[k]) begin
        for (int c = 0; c < CLIENTS; c++) begin
          if (written_client[k] == ID_BITS'(c)) begin
            latest_start[c] <= written_start[k];
            latest_length[c] <= written_length[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        logic linked;
        linked = 1'b0;
        for (int c = 0; c < CLIENTS; c++) begin
          if (written_client[k] == ID_BITS'(c) && pending[c] != '0) begin
            linked = 1'b1;
          end
        end
        link_valid[k] <= written[k] && linked;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [OFFSET_BITS-1:0] start;
      logic [ROW_BITS-1:0] row_base;
      logic [LENGTH_BITS-1:0] length;
      start = '0;
      row_base = '0;
      length = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (written_client[k] == ID_BITS'(c)) begin
          start = latest_start[c];
          row_base = base[c];
          length = latest_length[c];
        end
      end
      link_bank[k] <= start[2:0] + written_client[k][2:0];
      link_row[k] <= row_base + start[OFFSET_BITS-1:3];
      link_length[k] <= length;
      link_next[k] <= written_length[k];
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
      if (pending[c] != '0 && !reading[c] && !crowded[c]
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
    end else if (chain && (!length_request || length_grant)) begin
      length_request <= 1'b1;
      length_client <= length_return_client;
      length_bank <= return_offset[2:0] + length_return_client[2:0];
      length_row <= return_base + return_offset[OFFSET_BITS-1:3];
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
      assert (!(length_return && length_linked && pending[length_return_client] < PENDING_BITS'(2)))
        else $error("queue: linked length word for client %0d with fewer than two lengths waiting", length_return_client);
    end
  end

endmodule
