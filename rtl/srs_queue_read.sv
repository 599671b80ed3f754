module srs_queue_read
  import srs_pkg::*;
#(
  parameter int DEPTH = 8
)
(
  input  logic                                  clk,
  input  logic                                  reset,

  // fetches of two line cycles, group 0 is the older
  input  logic [1:0][1:0]                       line_fetch_valid,
  input  logic [1:0][1:0][ID_BITS-1:0]          line_fetch_client,
  input  logic [1:0][1:0][ID_BITS-1:0]          line_fetch_trib,
  input  logic [1:0][1:0][FETCH_TAG_BITS-1:0]   line_fetch_tag,
  input  logic [TRIBS-1:0]                      line_urgent,

  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      base,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      last,
  input  logic [CLIENTS-1:0]                    idle,

  // length word read, taken when its channel has nothing else to read
  input  logic                                  length_request,
  input  logic [ID_BITS-1:0]                    length_client,
  input  logic [2:0]                            length_bank,
  input  logic [ROW_BITS-1:0]                   length_row,
  output logic                                  length_grant,

  // bank reads of this cycle, to the banks
  output logic [BANKS-1:0]                      read_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]        read_row,

  // a write waits while a read of its place waits, and a write queue can take its bank
  input  logic [BANKS-1:0]                      write_check_valid,
  input  logic [BANKS-1:0][ROW_BITS-1:0]        write_check_row,
  output logic [BANKS-1:0]                      write_hazard,
  input  logic [BANKS-1:0]                      write_take,
  input  logic [BANKS-1:0]                      write_take_all,

  // reads issued, one per channel
  output logic [3:0]                            issue_valid,
  output logic [3:0]                            issue_length,
  output logic [3:0]                            issue_high,
  output logic [3:0][ID_BITS-1:0]               issue_client,
  output logic [3:0][ID_BITS-1:0]               issue_trib,
  output logic [3:0][FETCH_TAG_BITS-1:0]        issue_tag,
  output logic [FETCH_COUNT_BITS-1:0]           started,

  output logic [CLIENTS-1:0][2:0]               release_count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CHANNELS = 4;

  // fetches as captured, in age order, with their clients decoded and counted on the way in
  logic [3:0] fetch_valid;
  logic [3:0][ID_BITS-1:0] fetch_client;
  logic [3:0][ID_BITS-1:0] fetch_trib;
  logic [3:0][FETCH_TAG_BITS-1:0] fetch_tag;
  logic [3:0][CLIENTS-1:0] fetch_select;
  logic [3:0][1:0] fetch_earlier;
  logic [3:0][ID_BITS-1:0] arriving_client;

  logic [3:0] arriving_valid;

  assign arriving_client = {line_fetch_client[1], line_fetch_client[0]};
  assign arriving_valid = {line_fetch_valid[1], line_fetch_valid[0]};

  logic [3:0][1:0] arriving_earlier;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      arriving_earlier[k] = '0;
      for (int j = 0; j < k; j++) begin
        arriving_earlier[k] = arriving_earlier[k] + 2'(arriving_valid[j] && arriving_client[j] == arriving_client[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
      fetch_client <= '0;
      fetch_trib <= '0;
      fetch_tag <= '0;
      fetch_select <= '0;
      fetch_earlier <= '0;
    end else begin
      fetch_valid <= {line_fetch_valid[1], line_fetch_valid[0]};
      fetch_client <= arriving_client;
      fetch_trib <= {line_fetch_trib[1], line_fetch_trib[0]};
      fetch_tag <= {line_fetch_tag[1], line_fetch_tag[0]};
      for (int k = 0; k < 4; k++) begin
        for (int c = 0; c < CLIENTS; c++) begin
          fetch_select[k][c] <= arriving_client[k] == ID_BITS'(c);
        end
        fetch_earlier[k] <= arriving_earlier[k];
      end
    end
  end

  // read pointers: row, word within the row, and the row after it
  logic [CLIENTS-1:0][ROW_BITS-1:0] pointer_row;
  logic [CLIENTS-1:0][ROW_BITS-1:0] pointer_next_row;
  logic [CLIENTS-1:0][2:0] pointer_word;
  logic [CLIENTS-1:0][2:0] pointer_bank;

  // addresses of the four fetches
  logic [3:0][2:0] fetch_bank;
  logic [3:0][ROW_BITS-1:0] fetch_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [ROW_BITS-1:0] row;
      logic [ROW_BITS-1:0] next_row;
      logic [2:0] word;
      logic [2:0] bank;
      logic [2:0] earlier;
      row = '0;
      next_row = '0;
      word = '0;
      bank = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        row = row | (pointer_row[c] & {ROW_BITS{fetch_select[k][c]}});
        next_row = next_row | (pointer_next_row[c] & {ROW_BITS{fetch_select[k][c]}});
        word = word | (pointer_word[c] & {3{fetch_select[k][c]}});
        bank = bank | (pointer_bank[c] & {3{fetch_select[k][c]}});
      end
      earlier = 3'(fetch_earlier[k]);
      fetch_bank[k] = bank + earlier;
      fetch_row[k] = ({1'b0, word} + {1'b0, earlier}) >= 4'd8 ? next_row : row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_row <= '0;
      pointer_next_row <= '0;
      pointer_word <= '0;
      pointer_bank <= '0;
      release_count <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        logic [3:0] position;
        logic [2:0] count;
        count = '0;
        for (int k = 0; k < 4; k++) begin
          count = count + 3'(fetch_valid[k] && fetch_select[k][c]);
        end
        position = {1'b0, pointer_word[c]} + {1'b0, count};
        release_count[c] <= count;
        if (idle[c]) begin
          pointer_row[c] <= base[c];
          pointer_next_row[c] <= (base[c] == last[c]) ? base[c] : base[c] + 8'd1;
          pointer_word[c] <= '0;
          pointer_bank[c] <= 3'(c);
        end else begin
          pointer_word[c] <= position[2:0];
          pointer_bank[c] <= pointer_bank[c] + count;
          if (position[3]) begin
            pointer_row[c] <= pointer_next_row[c];
            pointer_next_row[c] <= (pointer_next_row[c] == last[c]) ? base[c] : pointer_next_row[c] + 8'd1;
          end
        end
      end
    end
  end

  // per channel queues of waiting reads in age order, channel k for banks k and k + 4
  logic [CHANNELS-1:0][COUNT_BITS-1:0] held;
  logic [CHANNELS-1:0][DEPTH-1:0] entry_valid;
  logic [CHANNELS-1:0][DEPTH-1:0] entry_high;
  logic [CHANNELS-1:0][DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [CHANNELS-1:0][DEPTH-1:0][ID_BITS-1:0] entry_client;
  logic [CHANNELS-1:0][DEPTH-1:0][ID_BITS-1:0] entry_trib;
  logic [CHANNELS-1:0][DEPTH-1:0][FETCH_TAG_BITS-1:0] entry_tag;

  always_comb begin
    for (int q = 0; q < CHANNELS; q++) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_valid[q][e] = held[q] > COUNT_BITS'(e);
      end
    end
  end

  // tributaries with a request in the encapsulator
  logic [TRIBS-1:0] urgent;

  always_ff @(posedge clk) begin
    if (reset) begin
      urgent <= '0;
    end else begin
      urgent <= line_urgent;
    end
  end

  // A channel starts the oldest read of a tributary in the urgent set, else
  // its oldest read. The set is looked up in every cycle, so a fetch made
  // before its tributary's requests began overtakes the fetches of idle rings
  // from then on. The arrivals count as younger than every waiting read.
  localparam int CANDIDATES = DEPTH + 4;

  function automatic logic [CANDIDATES-1:0] first_of(input logic [CANDIDATES-1:0] set);
    logic [CANDIDATES-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      result[c] = set[c] && !seen;
      seen = seen | set[c];
    end
    return result;
  endfunction

  // A bank taken by its write queue lets the reads of the channel's other
  // bank pass its reads. Urgent reads take the bank from the write queue,
  // except in a cycle in which a fuller queue takes it from them too, which
  // is never two cycles in a row. A read that holds up the write at the head
  // of its bank's queue is started first, since that write cannot use the
  // bank.
  logic [CHANNELS-1:0][DEPTH-1:0] blocking;
  logic [CHANNELS-1:0][CANDIDATES-1:0] ready;
  logic [CHANNELS-1:0][CANDIDATES-1:0] ready_urgent;
  logic [CHANNELS-1:0][CANDIDATES-1:0] pick;
  logic [CHANNELS-1:0] from_queue;
  logic [CHANNELS-1:0] direct;
  logic [CHANNELS-1:0][DEPTH-1:0] close_gap;
  logic [3:0] push;
  logic [3:0][INDEX_BITS-1:0] push_index;
  logic [CHANNELS-1:0][2:0] pushed;

  always_comb begin
    for (int q = 0; q < CHANNELS; q++) begin
      logic gap;
      for (int e = 0; e < DEPTH; e++) begin
        blocking[q][e] = entry_valid[q][e] && write_check_valid[{entry_high[q][e], 2'(q)}]
                         && entry_row[q][e] == write_check_row[{entry_high[q][e], 2'(q)}];
        ready[q][e] = entry_valid[q][e] && !write_take[{entry_high[q][e], 2'(q)}];
        ready_urgent[q][e] = entry_valid[q][e] && urgent[entry_trib[q][e]] && !write_take_all[{entry_high[q][e], 2'(q)}];
      end
      for (int k = 0; k < 4; k++) begin
        ready[q][DEPTH+k] = fetch_valid[k] && fetch_bank[k][1:0] == 2'(q) && !write_take[fetch_bank[k]];
        ready_urgent[q][DEPTH+k] = fetch_valid[k] && fetch_bank[k][1:0] == 2'(q) && urgent[fetch_trib[k]]
                                   && !write_take_all[fetch_bank[k]];
      end
      if (blocking[q] != '0) begin
        pick[q] = first_of(CANDIDATES'(blocking[q]));
      end else if (ready_urgent[q] != '0) begin
        pick[q] = first_of(ready_urgent[q]);
      end else begin
        pick[q] = first_of(ready[q]);
      end
      from_queue[q] = pick[q][DEPTH-1:0] != '0;
      direct[q] = pick[q][CANDIDATES-1:DEPTH] != '0;
      gap = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        gap = gap | pick[q][e];
        close_gap[q][e] = gap;
      end
      pushed[q] = '0;
    end

    for (int k = 0; k < 4; k++) begin
      logic [1:0] q;
      q = fetch_bank[k][1:0];
      push[k] = fetch_valid[k] && !pick[q][DEPTH+k];
      push_index[k] = INDEX_BITS'(held[q] - COUNT_BITS'(from_queue[q]) + COUNT_BITS'(pushed[q]));
      if (push[k]) begin
        pushed[q] = pushed[q] + 3'd1;
      end
    end
  end

  // reads of this cycle
  logic [CHANNELS-1:0] next_valid;
  logic [CHANNELS-1:0] next_length;
  logic [CHANNELS-1:0] next_high;
  logic [CHANNELS-1:0][ROW_BITS-1:0] next_row;
  logic [CHANNELS-1:0][ID_BITS-1:0] next_client;
  logic [CHANNELS-1:0][ID_BITS-1:0] next_trib;
  logic [CHANNELS-1:0][FETCH_TAG_BITS-1:0] next_tag;

  always_comb begin
    length_grant = 1'b0;
    for (int q = 0; q < CHANNELS; q++) begin
      next_valid[q] = from_queue[q] || direct[q];
      next_length[q] = 1'b0;
      next_high[q] = 1'b0;
      next_row[q] = '0;
      next_client[q] = '0;
      next_trib[q] = '0;
      next_tag[q] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (pick[q][e]) begin
          next_high[q] = next_high[q] | entry_high[q][e];
          next_row[q] = next_row[q] | entry_row[q][e];
          next_client[q] = next_client[q] | entry_client[q][e];
          next_trib[q] = next_trib[q] | entry_trib[q][e];
          next_tag[q] = next_tag[q] | entry_tag[q][e];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (pick[q][DEPTH+k]) begin
          next_high[q] = next_high[q] | fetch_bank[k][2];
          next_row[q] = next_row[q] | fetch_row[k];
          next_client[q] = next_client[q] | fetch_client[k];
          next_trib[q] = next_trib[q] | fetch_trib[k];
          next_tag[q] = next_tag[q] | fetch_tag[k];
        end
      end
      if (length_request && length_bank[1:0] == 2'(q) && !next_valid[q] && !write_take[length_bank]) begin
        length_grant = 1'b1;
        next_valid[q] = 1'b1;
        next_length[q] = 1'b1;
        next_high[q] = length_bank[2];
        next_row[q] = length_row;
        next_client[q] = length_client;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = next_valid[b % CHANNELS] && next_high[b % CHANNELS] == (b >= CHANNELS);
      read_row[b] = next_row[b % CHANNELS];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_hazard[b] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (blocking[b % CHANNELS][e] && entry_high[b % CHANNELS][e] == (b >= CHANNELS)) begin
          write_hazard[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
      issue_length <= '0;
      issue_high <= '0;
      issue_client <= '0;
      issue_trib <= '0;
      issue_tag <= '0;
    end else begin
      issue_valid <= next_valid;
      issue_length <= next_length;
      issue_high <= next_high;
      issue_client <= next_client;
      issue_trib <= next_trib;
      issue_tag <= next_tag;
    end
  end

  // fetches that leave for their banks, counted for the encapsulator
  logic [2:0] leaving;

  always_comb begin
    leaving = '0;
    for (int q = 0; q < CHANNELS; q++) begin
      leaving = leaving + 3'(from_queue[q] || direct[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= '0;
    end else begin
      started <= started + FETCH_COUNT_BITS'(leaving);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      for (int q = 0; q < CHANNELS; q++) begin
        held[q] <= held[q] + COUNT_BITS'(pushed[q]) - COUNT_BITS'(from_queue[q]);
      end
    end
  end

  // a started read closes its gap, and the arrivals join behind the rest
  always_ff @(posedge clk) begin
    for (int q = 0; q < CHANNELS; q++) begin
      for (int e = 0; e + 1 < DEPTH; e++) begin
        if (close_gap[q][e]) begin
          entry_high[q][e] <= entry_high[q][e + 1];
          entry_row[q][e] <= entry_row[q][e + 1];
          entry_client[q][e] <= entry_client[q][e + 1];
          entry_trib[q][e] <= entry_trib[q][e + 1];
          entry_tag[q][e] <= entry_tag[q][e + 1];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (push[k]) begin
        entry_high[fetch_bank[k][1:0]][push_index[k]] <= fetch_bank[k][2];
        entry_row[fetch_bank[k][1:0]][push_index[k]] <= fetch_row[k];
        entry_client[fetch_bank[k][1:0]][push_index[k]] <= fetch_client[k];
        entry_trib[fetch_bank[k][1:0]][push_index[k]] <= fetch_trib[k];
        entry_tag[fetch_bank[k][1:0]][push_index[k]] <= fetch_tag[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int q = 0; q < CHANNELS; q++) begin
        assert (int'(held[q]) + int'(pushed[q]) - int'(from_queue[q]) <= DEPTH)
          else $error("queue: more than %0d reads wait on channel %0d", DEPTH, q);
      end
    end
  end

endmodule
