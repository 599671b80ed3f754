module srs_queue_write
  import srs_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int URGENT = 3,
  parameter int TAKE = 1,
  parameter int TAKE_ALL = 3,
  parameter int SEQUENCE_BITS = 9
)
(
  input  logic                                  clk_line,
  input  logic                                  queue_phase,
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // words from the extractor
  input  logic [2:0][WORD_BITS-1:0]             write_data,

  // admitted words, addressed a cycle after admission and pushed a cycle later
  input  logic [5:0]                            lane_valid,
  input  logic [5:0][2:0]                       lane_bank,
  input  logic [5:0][ROW_BITS-1:0]              lane_row,

  // next lengths for waiting packets, taken only where a bank queue has a free port
  input  logic [1:0]                            link_valid,
  input  logic [1:0][2:0]                       link_bank,
  input  logic [1:0][ROW_BITS-1:0]              link_row,
  input  logic [1:0][WORD_BITS-1:0]             link_data,

  // packets complete at the ingress, passed on with their last word
  input  logic [1:0]                            complete_valid,
  input  logic [1:0][ID_BITS-1:0]               complete_client,
  input  logic [1:0][LENGTH_BITS-1:0]           complete_length,
  input  logic [1:0][LENGTH_BITS-1:0]           complete_end,
  output logic [1:0]                            commit_valid,
  output logic [1:0][ID_BITS-1:0]               commit_client,
  output logic [1:0][LENGTH_BITS-1:0]           commit_length,
  output logic [1:0][LENGTH_BITS-1:0]           commit_end,
  output logic [1:0][SEQUENCE_BITS-1:0]         commit_pointer,

  // banks that reads take, and the rows that writes would take
  input  logic [BANKS-1:0]                      read_enable,
  output logic [BANKS-1:0]                      check_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]        check_row,
  input  logic [BANKS-1:0]                      hazard,
  output logic [BANKS-1:0]                      take,
  output logic [BANKS-1:0]                      take_all,

  output logic [BANKS-1:0]                      write_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]        write_row,
  output logic [BANKS-1:0][WORD_BITS-1:0]       write_data_bank,

  // banks whose queues have room at the push of the words admitted in this cycle, for the first ingress word and for both
  output logic [1:0][BANKS-1:0]                 spare,

  // oldest word not yet in its bank
  output logic [SEQUENCE_BITS-1:0]              head
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  // data follow the admission pipeline, two line cycles a group; each stage stores the complement of the
  // stage before, because the kit's flip-flops have only an inverted output
  logic [2:0][WORD_BITS-1:0] ingress_data;
  logic [2:0][WORD_BITS-1:0] held_data_inverted;
  logic [2:0][WORD_BITS-1:0] second_data_inverted;
  logic [2:0][WORD_BITS-1:0] group_old_data;
  logic [2:0][WORD_BITS-1:0] group_new_data_inverted;
  logic [2:0][WORD_BITS-1:0] stage_old_data_inverted;
  logic [2:0][WORD_BITS-1:0] stage_new_data;
  logic [2:0][WORD_BITS-1:0] word_old_data;
  logic [2:0][WORD_BITS-1:0] word_new_data_inverted;
  logic [5:0][WORD_BITS-1:0] word_data;

  // the first line cycle waits in ingress_data; both move at the line edge
  // between two queue edges, so nothing that the queue edge takes changes on it
  always_ff @(posedge clk_line) begin
    if (!queue_phase) begin
      ingress_data <= write_data;
    end
  end

  always_ff @(posedge clk_line) begin
    if (queue_phase) begin
      held_data_inverted <= ~ingress_data;
      second_data_inverted <= ~write_data;
    end
  end

  always_ff @(posedge clk) begin
    group_old_data <= ~held_data_inverted;
    group_new_data_inverted <= second_data_inverted;
    stage_old_data_inverted <= ~group_old_data;
    stage_new_data <= ~group_new_data_inverted;
    word_old_data <= ~stage_old_data_inverted;
    word_new_data_inverted <= ~stage_new_data;
  end

  assign word_data = {~word_new_data_inverted, word_old_data};

  // addresses, registered
  logic [5:0] word_valid;
  logic [5:0][2:0] word_bank;
  logic [5:0][ROW_BITS-1:0] word_row;
  logic [1:0] word_commit;
  logic [1:0][ID_BITS-1:0] word_commit_client;
  logic [1:0][LENGTH_BITS-1:0] word_commit_length;
  logic [1:0][LENGTH_BITS-1:0] word_commit_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= '0;
      word_commit <= '0;
    end else begin
      word_valid <= lane_valid;
      word_commit <= complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_bank <= lane_bank;
    word_row <= lane_row;
    word_commit_client <= complete_client;
    word_commit_length <= complete_length;
    word_commit_end <= complete_end;
  end

  // sequence numbers in lane order
  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic [5:0][SEQUENCE_BITS-1:0] word_sequence;
  logic [SEQUENCE_BITS-1:0] pushed;

  always_comb begin
    pushed = '0;
    for (int lane = 0; lane < 6; lane++) begin
      word_sequence[lane] = next_sequence + pushed;
      pushed = pushed + SEQUENCE_BITS'(word_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_sequence <= '0;
    end else begin
      next_sequence <= next_sequence + pushed;
    end
  end

  // a commit waits for every word numbered before it
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      commit_valid[g] = word_commit[g];
      commit_client[g] = word_commit_client[g];
      commit_length[g] = word_commit_length[g];
      commit_end[g] = word_commit_end[g];
      commit_pointer[g] = next_sequence + pushed - SEQUENCE_BITS'(1);
    end
  end

  // Links follow the six ingress lanes and enter only a bank queue that holds fewer than URGENT words and takes at most
  // one ingress word in the cycle, so a queue never grows past what two ingress words could have brought it to. A link
  // carries the number of the last word pushed, so commits behind it wait.
  logic [7:0] any_valid;
  logic [7:0][2:0] any_bank;
  logic [7:0][ROW_BITS-1:0] any_row;
  logic [7:0][SEQUENCE_BITS-1:0] any_sequence;
  logic [7:0][WORD_BITS-1:0] any_data;

  always_comb begin
    any_valid = {link_valid, word_valid};
    any_bank = {link_bank, word_bank};
    any_row = {link_row, word_row};
    any_sequence = {{2{next_sequence + pushed - SEQUENCE_BITS'(1)}}, word_sequence};
    any_data = {link_data, word_data};
  end

  // bank queues take the first two words of their bank in lane order, each by the parity of its entry
  logic [BANKS-1:0][COUNT_BITS-1:0] count;
  logic [BANKS-1:0] write_odd;
  logic [BANKS-1:0][1:0] push;
  logic [BANKS-1:0][1:0][7:0] push_select;
  logic [BANKS-1:0][1:0][ROW_BITS-1:0] push_row;
  logic [BANKS-1:0][1:0][SEQUENCE_BITS-1:0] push_sequence;
  logic [BANKS-1:0][1:0][WORD_BITS-1:0] push_data;
  logic [BANKS-1:0] crowded;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] seen;
      seen = '0;
      push_select[b] = '0;
      crowded[b] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        if (any_valid[lane] && any_bank[lane] == 3'(b) && !(lane >= 6 && (seen[1] || count[b] >= COUNT_BITS'(URGENT)))) begin
          crowded[b] = crowded[b] | seen[1];
          push_select[b][!write_odd[b]][lane] = seen[0] && !seen[1];
          push_select[b][write_odd[b]][lane] = !seen[0];
          seen = {seen[0], 1'b1};
        end
      end
      for (int port = 0; port < 2; port++) begin
        push[b][port] = push_select[b][port] != '0;
        push_row[b][port] = '0;
        push_sequence[b][port] = '0;
        push_data[b][port] = '0;
        for (int lane = 0; lane < 8; lane++) begin
          push_row[b][port] = push_row[b][port] | (any_row[lane] & {ROW_BITS{push_select[b][port][lane]}});
          push_sequence[b][port] = push_sequence[b][port]
                                   | (any_sequence[lane] & {SEQUENCE_BITS{push_select[b][port][lane]}});
          push_data[b][port] = push_data[b][port] | (any_data[lane] & {WORD_BITS{push_select[b][port][lane]}});
        end
      end
    end
  end

  logic [BANKS-1:0] head_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] head_row;
  logic [BANKS-1:0][SEQUENCE_BITS-1:0] head_sequence;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    srs_queue_write_fifo #(
      .DEPTH          (DEPTH),
      .SEQUENCE_BITS  (SEQUENCE_BITS)
    ) u_fifo (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .push           (push[b]),
      .push_row       (push_row[b]),
      .push_sequence  (push_sequence[b]),
      .push_data      (push_data[b]),
      .write_odd      (write_odd[b]),
      .pop            (write_enable[b]),
      .head_valid     (head_valid[b]),
      .head_row       (head_row[b]),
      .head_sequence  (head_sequence[b]),
      .head_data      (write_data_bank[b]),
      .count          (count[b])
    );
  end

  // a bank writes its head when no read takes it and no queued read waits for the place
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_enable[b] = head_valid[b] && !read_enable[b] && !hazard[b];
    end
  end

  assign check_valid = head_valid;
  assign check_row = head_row;
  assign write_row = head_row;

  // oldest unwritten word, three cycles late, which only delays a commit
  logic [BANKS-1:0][SEQUENCE_BITS-1:0] age;
  logic [1:0][SEQUENCE_BITS-1:0] half_age;
  logic [1:0][SEQUENCE_BITS-1:0] aged_sequence;

  function automatic logic [SEQUENCE_BITS-1:0] larger(input logic [SEQUENCE_BITS-1:0] first,
                                                      input logic [SEQUENCE_BITS-1:0] second);
    return first > second ? first : second;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      age <= '0;
      half_age <= '0;
      aged_sequence <= '0;
      head <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        age[b] <= head_valid[b] ? next_sequence - head_sequence[b] : '0;
      end
      for (int half = 0; half < 2; half++) begin
        half_age[half] <= larger(larger(age[4 * half], age[4 * half + 1]), larger(age[4 * half + 2], age[4 * half + 3]));
      end
      aged_sequence <= {aged_sequence[0], next_sequence};
      head <= aged_sequence[1] - larger(half_age[0], half_age[1]);
    end
  end

  // A bank queue of TAKE words or more takes its bank from every read but those of urgent tributaries (specification,
  // Queue manager).
  logic [BANKS-1:0][COUNT_BITS-1:0] next_count;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_count[b] = count[b] + COUNT_BITS'(push[b][0]) + COUNT_BITS'(push[b][1]) - COUNT_BITS'(write_enable[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        take[b] <= next_count[b] >= COUNT_BITS'(TAKE);
      end
    end
  end

  // A queue of TAKE_ALL words or more that was not written in this cycle takes its bank from the urgent reads as well in
  // the next, so it writes at least every other cycle while it stays that full, and an urgent read waits for a write
  // at most one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      take_all <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        take_all[b] <= next_count[b] >= COUNT_BITS'(TAKE_ALL) && !write_enable[b];
      end
    end
  end

  // The words admitted in this cycle are pushed two cycles on, after the queue's words at the next edge (next_count,
  // links included) and the words addressed now (lane_valid), at most two a cycle. Later writes are not counted, so the
  // bound holds whatever the reads do. A link enters in the next cycle only a queue that then holds fewer than URGENT
  // words and takes at most one more word, which leaves it at four words or fewer, so it needs no count of its own.
  // Each ingress word brings a bank at most one word, so the first ingress word of the cycle needs room for one word
  // (spare[0]) and the second for two (spare[1]).
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] next_words;
      logic [COUNT_BITS:0] bound;
      next_words = '0;
      for (int lane = 0; lane < 6; lane++) begin
        next_words = next_words + 2'(lane_valid[lane] && lane_bank[lane] == 3'(b));
      end
      bound = (COUNT_BITS + 1)'(next_count[b]) + (COUNT_BITS + 1)'(next_words);
      spare[0][b] = bound <= (COUNT_BITS + 1)'(DEPTH - 1);
      spare[1][b] = bound <= (COUNT_BITS + 1)'(DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!crowded[b])
          else $error("queue: more than two words for bank %0d in one cycle", b);
      end
    end
  end

endmodule
