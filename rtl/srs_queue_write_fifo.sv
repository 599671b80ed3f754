module srs_queue_write_fifo
  import srs_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int SEQUENCE_BITS = 9
)
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // words for the even and the odd entries; a lone word takes the parity of the write index
  input  logic [1:0]                            push,
  input  logic [1:0][ROW_BITS-1:0]              push_row,
  input  logic [1:0][SEQUENCE_BITS-1:0]         push_sequence,
  input  logic [1:0][WORD_BITS-1:0]             push_data,
  output logic                                  write_odd,

  input  logic                                  pop,
  output logic                                  head_valid,
  output logic [ROW_BITS-1:0]                   head_row,
  output logic [SEQUENCE_BITS-1:0]              head_sequence,
  output logic [WORD_BITS-1:0]                  head_data,
  output logic [$clog2(DEPTH):0]                count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [1:0][INDEX_BITS-1:0] target;

  // DEPTH is even, so the parity of an index survives the wrap
  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index, input logic [1:0] step);
    logic [INDEX_BITS:0] sum;
    sum = (INDEX_BITS + 1)'(index) + (INDEX_BITS + 1)'(step);
    if (sum >= (INDEX_BITS + 1)'(DEPTH)) begin
      sum = sum - (INDEX_BITS + 1)'(DEPTH);
    end
    return sum[INDEX_BITS-1:0];
  endfunction

  // the even and the odd index among the next two
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      target[port] = advance(write_index, 2'(write_index[0] != (port == 1)));
    end
  end

  assign write_odd = write_index[0];

  logic [COUNT_BITS-1:0] next_count;

  assign next_count = count + COUNT_BITS'(push[0]) + COUNT_BITS'(push[1]) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      read_index <= advance(read_index, 2'(pop));
      write_index <= advance(write_index, 2'(push[0]) + 2'(push[1]));
      count <= next_count;
      head_valid <= next_count != '0;
    end
  end

  // entries on gated clocks; the data are stored inverted, because the kit's flip-flops have only an inverted output
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [DEPTH-1:0][SEQUENCE_BITS-1:0] entry_sequence;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_data_inverted;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam int PORT = e % 2;
    logic entry_clk;
    logic [ROW_BITS-1:0] row;
    logic [SEQUENCE_BITS-1:0] number;
    logic [WORD_BITS-1:0] data_inverted;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push[PORT] && target[PORT] == INDEX_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= push_row[PORT];
      number <= push_sequence[PORT];
      data_inverted <= ~push_data[PORT];
    end

    assign entry_row[e] = row;
    assign entry_sequence[e] = number;
    assign entry_data_inverted[e] = data_inverted;
  end

  assign head_sequence = entry_sequence[read_index];
  assign head_data = ~entry_data_inverted[read_index];

  // the head's row is kept in a register of its own, because the reads compare it with their rows
  always_ff @(posedge clk) begin
    if (count == COUNT_BITS'(pop)) begin
      head_row <= push_row[write_odd];
    end else if (pop) begin
      head_row <= entry_row[advance(read_index, 2'd1)];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (int'(count) + int'(push[0]) + int'(push[1]) - int'(pop) <= DEPTH)
        else $error("queue: bank write queue overflow");
      assert (!(pop && count == '0))
        else $error("queue: write from an empty bank write queue");
      assert (head_valid == (count != '0) && (count == '0 || head_row == entry_row[read_index]))
        else $error("queue: bank write queue head out of step");
    end
  end

endmodule
