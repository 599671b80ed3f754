module srs_encapsulator_store
  import srs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0][WORD_BITS-1:0]        fill_data,
  input  logic [TRIBS-1:0][RING-1:0]       fill_entry,
  input  logic [TRIBS-1:0][RING-1:0]       fill_lane,
  input  logic [TRIBS-1:0]                 read_trib,
  input  logic                             body_read,
  input  logic [RING-1:0]                  body_entry,
  input  logic                             first_read,
  input  logic [RING-1:0]                  first_entry,
  output logic [WORD_BITS-1:0]             body_word,
  output logic [WORD_BITS-1:0]             first_word,
  output logic                             body_hit,
  output logic                             first_hit
);

  logic [TRIBS-1:0][RING-1:0] entry_valid;
  logic [TRIBS-1:0][RING-1:0][WORD_BITS-1:0] entry_selected;

  // entries, each on its own gated clock
  for (genvar trib = 0; trib < TRIBS; trib++) begin : g_trib
    for (genvar index = 0; index < RING; index++) begin : g_entry
      logic entry_clk;
      logic [WORD_BITS-1:0] word;

      srs_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_entry[trib][index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= fill_lane[trib][index] ? fill_data[1] : fill_data[0];
      end

      assign entry_selected[trib][index] = word & {WORD_BITS{read_trib[trib]}};
    end
  end

  // reads: the tributary's ring first, then one entry for each port
  logic [RING-1:0][WORD_BITS-1:0] ring_words;
  logic [TRIBS-1:0][RING-1:0] body_clear;
  logic [TRIBS-1:0][RING-1:0] first_clear;

  always_comb begin
    ring_words = '0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      for (int index = 0; index < RING; index++) begin
        ring_words[index] = ring_words[index] | entry_selected[trib][index];
      end
    end
    body_word = '0;
    first_word = '0;
    for (int index = 0; index < RING; index++) begin
      body_word = body_word | (ring_words[index] & {WORD_BITS{body_read && body_entry[index]}});
      first_word = first_word | (ring_words[index] & {WORD_BITS{first_read && first_entry[index]}});
    end
    for (int trib = 0; trib < TRIBS; trib++) begin
      body_clear[trib] = {RING{body_read && read_trib[trib]}} & body_entry;
      first_clear[trib] = {RING{first_read && read_trib[trib]}} & first_entry;
    end
    body_hit = |(body_clear & entry_valid);
    first_hit = |(first_clear & entry_valid);
  end

  // valid bits, for the underrun check
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~body_clear & ~first_clear) | fill_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        assert (!(|(entry_valid[trib] & fill_entry[trib] & ~body_clear[trib] & ~first_clear[trib])))
          else $error("encapsulator overwrites a held word of tributary %0d", trib);
      end
    end
  end

endmodule
