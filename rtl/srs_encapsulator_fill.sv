module srs_encapsulator_fill
  import srs_pkg::*;
#(
  parameter int BODY_DEPTH = 3
)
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
  output logic [TRIBS-1:0]                 fill_first,
  output logic [TRIBS-1:0][BODY_DEPTH:0]   fill_body,
  output logic [TRIBS-1:0]                 fill_first_lane,
  output logic [TRIBS-1:0][BODY_DEPTH:0]   fill_body_lane
);

  localparam logic [FETCH_TAG_BITS-1:0] TAG_FIRST = 3'd4;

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
  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      logic [1:0] first_hit;
      for (int lane = 0; lane < 2; lane++) begin
        first_hit[lane] = return_valid[lane] && return_trib[lane] == ID_BITS'(trib) && return_tag[lane] == TAG_FIRST;
      end
      fill_first[trib] = |first_hit;
      fill_first_lane[trib] = first_hit[1];
      for (int index = 0; index <= BODY_DEPTH; index++) begin
        logic [1:0] body_hit;
        for (int lane = 0; lane < 2; lane++) begin
          body_hit[lane] = return_valid[lane] && return_trib[lane] == ID_BITS'(trib)
                         && return_tag[lane] == FETCH_TAG_BITS'(index);
        end
        fill_body[trib][index] = |body_hit;
        fill_body_lane[trib][index] = body_hit[1];
      end
    end
  end

endmodule
