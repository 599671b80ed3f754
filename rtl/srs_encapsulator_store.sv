module srs_encapsulator_store
  import srs_pkg::*;
#(
  parameter int BODY_DEPTH = 3
)
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0][WORD_BITS-1:0]        fill_data,
  input  logic [TRIBS-1:0]                 fill_first,
  input  logic [TRIBS-1:0][BODY_DEPTH:0]   fill_body,
  input  logic [TRIBS-1:0]                 fill_first_lane,
  input  logic [TRIBS-1:0][BODY_DEPTH:0]   fill_body_lane,
  input  logic                             take_valid,
  input  logic [ID_BITS-1:0]               take_trib,
  output logic [TRIBS-1:0]                 first_valid,
  input  logic [TRIBS-1:0][BODY_DEPTH:0]   body_select,
  input  logic [TRIBS-1:0]                 first_select,
  input  logic                             body_first,
  output logic [WORD_BITS-1:0]             body_word,
  output logic                             body_hit,
  output logic [WORD_BITS-1:0]             first_word
);

  // Entry BODY_DEPTH of the ring is the first word entry, which holds a body
  // word only between the start of a frame and the next first word.
  logic [TRIBS-1:0][BODY_DEPTH:0] body_valid;
  logic [TRIBS-1:0][BODY_DEPTH:0] body_read;
  logic [TRIBS-1:0][BODY_DEPTH-1:0][WORD_BITS-1:0] body_selected;
  logic [TRIBS-1:0][WORD_BITS-1:0] first_selected;
  logic [WORD_BITS-1:0] ring_word;
  logic [WORD_BITS-1:0] entry_word;

  // A read of an empty entry gives zero bytes.
  assign body_read = body_select & body_valid;

  // entries, each on its own gated clock
  for (genvar trib = 0; trib < TRIBS; trib++) begin : g_trib
    for (genvar index = 0; index < BODY_DEPTH; index++) begin : g_body
      logic entry_clk;
      logic [WORD_BITS-1:0] word;

      srs_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_body[trib][index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= fill_body_lane[trib][index] ? fill_data[1] : fill_data[0];
      end

      assign body_selected[trib][index] = word & {WORD_BITS{body_read[trib][index]}};
    end

    logic first_clk;
    logic [WORD_BITS-1:0] first;

    srs_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (fill_first[trib] || fill_body[trib][BODY_DEPTH]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first <= (fill_first_lane[trib] || fill_body_lane[trib][BODY_DEPTH]) ? fill_data[1] : fill_data[0];
    end

    assign first_selected[trib] = first & {WORD_BITS{first_select[trib] || body_read[trib][BODY_DEPTH]}};
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      body_valid <= '0;
      first_valid <= '0;
    end else begin
      body_valid <= (body_valid & ~body_select) | fill_body;
      for (int trib = 0; trib < TRIBS; trib++) begin
        first_valid[trib] <= (first_valid[trib] && !(take_valid && take_trib == ID_BITS'(trib))) || fill_first[trib];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        assert (!(|(body_valid[trib] & fill_body[trib])))
          else $error("encapsulator overwrites a held word of tributary %0d", trib);
        assert (!((first_valid[trib] || body_valid[trib][BODY_DEPTH]) && fill_first[trib]))
          else $error("encapsulator overwrites the held first word of tributary %0d", trib);
        assert (!(first_valid[trib] && fill_body[trib][BODY_DEPTH]))
          else $error("encapsulator overwrites the held first word of tributary %0d with a body word", trib);
        assert (!(fill_first[trib] && fill_body[trib][BODY_DEPTH]))
          else $error("encapsulator fills the first word entry of tributary %0d twice", trib);
      end
    end
  end

  // reads, one-hot selects from the stream position
  // The first word entry is read once for both roles, since a take and a
  // body read of it never meet in one word.
  always_comb begin
    ring_word = '0;
    entry_word = '0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      for (int index = 0; index < BODY_DEPTH; index++) begin
        ring_word = ring_word | body_selected[trib][index];
      end
      entry_word = entry_word | first_selected[trib];
    end
    body_word = ring_word | (entry_word & {WORD_BITS{body_first}});
    first_word = entry_word & {WORD_BITS{!body_first}};
    body_hit = |body_read;
  end

endmodule
