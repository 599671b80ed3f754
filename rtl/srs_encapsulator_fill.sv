module srs_encapsulator_fill
  import srs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic [1:0]                       word_valid,
  // the client is implied by the tributary and the tag
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][ID_BITS-1:0]          word_client,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][ID_BITS-1:0]          word_trib,
  input  logic [1:0][FETCH_TAG_BITS-1:0]   word_tag,
  input  logic [1:0][WORD_BITS-1:0]        word_data,
  output logic [1:0][WORD_BITS-1:0]        fill_data,
  output logic [TRIBS-1:0][RING-1:0]       fill_entry,
  output logic [TRIBS-1:0][RING-1:0]       fill_lane,
  output logic [TRIBS-1:0][RING-1:0]       fill_generation,
  output logic [TRIBS-1:0][RING-1:0]       arrive_entry,
  output logic [TRIBS-1:0][RING-1:0]       arrive_generation
);

  // returned words as received
  logic [1:0] return_valid;
  logic [1:0][ID_BITS-1:0] return_trib;
  logic [1:0][FETCH_TAG_BITS-1:0] return_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
      return_trib <= '0;
      return_tag <= '0;
    end else begin
      return_valid <= word_valid;
      return_trib <= word_trib;
      return_tag <= word_tag;
    end
  end

  always_ff @(posedge clk) begin
    fill_data <= word_data;
  end

  // entry enables and lane selects, one-hot; length words are dropped
  // The words are written from the registered copy. The entries that they
  // fill are also decoded as they arrive, for the held flags of the fetches.
  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      for (int index = 0; index < RING; index++) begin
        logic [1:0] hit;
        logic [1:0] arrive_hit;
        for (int lane = 0; lane < 2; lane++) begin
          hit[lane] = return_valid[lane] && return_trib[lane] == ID_BITS'(trib)
                    && !return_tag[lane][RING_BITS+1] && return_tag[lane][RING_BITS-1:0] == RING_BITS'(index);
          arrive_hit[lane] = word_valid[lane] && word_trib[lane] == ID_BITS'(trib)
                           && !word_tag[lane][RING_BITS+1] && word_tag[lane][RING_BITS-1:0] == RING_BITS'(index);
        end
        fill_entry[trib][index] = |hit;
        fill_lane[trib][index] = hit[1];
        fill_generation[trib][index] = hit[1] ? return_tag[1][RING_BITS] : return_tag[0][RING_BITS];
        arrive_entry[trib][index] = |arrive_hit;
        arrive_generation[trib][index] = arrive_hit[1] ? word_tag[1][RING_BITS] : word_tag[0][RING_BITS];
      end
    end
  end

endmodule
