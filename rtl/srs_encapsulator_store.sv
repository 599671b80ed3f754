module srs_encapsulator_store
  import srs_pkg::*;
#(
  parameter int BODY_DEPTH = 4,
  parameter int INDEX_BITS = (BODY_DEPTH > 1) ? $clog2(BODY_DEPTH) : 1
)
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0]                       fill_valid,
  input  logic [1:0]                       fill_first,
  input  logic [1:0][ID_BITS-1:0]          fill_trib,
  input  logic [1:0][INDEX_BITS-1:0]       fill_index,
  input  logic [1:0][WORD_BITS-1:0]        fill_data,
  input  logic                             take_valid,
  input  logic [ID_BITS-1:0]               take_trib,
  input  logic                             take_slot,
  output logic [TRIBS-1:0][1:0]            first_valid,
  input  logic [TRIBS-1:0][BODY_DEPTH-1:0] body_select,
  input  logic [TRIBS-1:0][1:0]            first_select,
  output logic [WORD_BITS-1:0]             body_word,
  output logic                             body_hit,
  output logic [WORD_BITS-1:0]             first_word
);

  logic [TRIBS-1:0][BODY_DEPTH-1:0][WORD_BITS-1:0] body_selected;
  logic [TRIBS-1:0][BODY_DEPTH-1:0] body_valid;
  logic [TRIBS-1:0][1:0][WORD_BITS-1:0] first_selected;

  // fill decode
  logic [TRIBS-1:0][BODY_DEPTH-1:0][1:0] body_fill;
  logic [TRIBS-1:0][1:0][1:0] first_fill;

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic hit;
        hit = fill_valid[lane] && fill_trib[lane] == ID_BITS'(trib);
        for (int index = 0; index < BODY_DEPTH; index++) begin
          body_fill[trib][index][lane] = hit && !fill_first[lane] && fill_index[lane] == INDEX_BITS'(index);
        end
        for (int slot = 0; slot < 2; slot++) begin
          first_fill[trib][slot][lane] = hit && fill_first[lane] && fill_index[lane][0] == slot[0];
        end
      end
    end
  end

  // entries, each on its own gated clock
  for (genvar trib = 0; trib < TRIBS; trib++) begin : g_trib
    for (genvar index = 0; index < BODY_DEPTH; index++) begin : g_body
      logic entry_clk;
      logic [WORD_BITS-1:0] word;

      srs_clock_gate u_gate (
        .clk         (clk),
        .enable      (|body_fill[trib][index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= body_fill[trib][index][1] ? fill_data[1] : fill_data[0];
      end

      assign body_selected[trib][index] = word & {WORD_BITS{body_select[trib][index]}};
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_first
      logic entry_clk;
      logic [WORD_BITS-1:0] word;

      srs_clock_gate u_gate (
        .clk         (clk),
        .enable      (|first_fill[trib][slot]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= first_fill[trib][slot][1] ? fill_data[1] : fill_data[0];
      end

      assign first_selected[trib][slot] = word & {WORD_BITS{first_select[trib][slot]}};
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      body_valid <= '0;
      first_valid <= '0;
    end else begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        for (int index = 0; index < BODY_DEPTH; index++) begin
          body_valid[trib][index] <= (body_valid[trib][index] && !body_select[trib][index]) || (|body_fill[trib][index]);
        end
        for (int slot = 0; slot < 2; slot++) begin
          first_valid[trib][slot] <= (first_valid[trib][slot] && !(take_valid && take_trib == ID_BITS'(trib) && take_slot == slot[0]))
                                  || (|first_fill[trib][slot]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        for (int index = 0; index < BODY_DEPTH; index++) begin
          assert (!(body_valid[trib][index] && |body_fill[trib][index]))
            else $error("encapsulator overwrites a held word of tributary %0d", trib);
        end
        for (int slot = 0; slot < 2; slot++) begin
          assert (!(first_valid[trib][slot] && |first_fill[trib][slot]))
            else $error("encapsulator overwrites a held first word of tributary %0d", trib);
        end
      end
    end
  end

  // reads, one-hot selects from the stream position
  always_comb begin
    body_word = '0;
    first_word = '0;
    body_hit = 1'b0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      for (int index = 0; index < BODY_DEPTH; index++) begin
        body_word = body_word | body_selected[trib][index];
        body_hit = body_hit | (body_valid[trib][index] && body_select[trib][index]);
      end
      for (int slot = 0; slot < 2; slot++) begin
        first_word = first_word | first_selected[trib][slot];
      end
    end
  end

endmodule
