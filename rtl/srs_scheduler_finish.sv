module srs_scheduler_finish
  import srs_pkg::*;
#(
  parameter int TAG_BITS = 25,
  parameter int COST_BITS = 13
) (
  input  logic [CLIENTS-1:0]                  hot,
  input  logic [CLIENTS-1:0][LENGTH_BITS-1:0] length,
  input  logic [CLIENTS-1:0][COST_BITS-1:0]   cost,
  input  logic [TAG_BITS-1:0]                 start,
  input  logic [CLIENTS-1:0][TAG_BITS-1:0]    tag,
  output logic [TAG_BITS-1:0]                 finish,
  output logic [CLIENTS-1:0]                  first
);

  // operands of the hot client
  logic [LENGTH_BITS-1:0] hot_length;
  logic [COST_BITS-1:0] hot_cost;
  logic [CLIENTS-1:0] hot_above;

  always_comb begin
    hot_length = '0;
    hot_cost = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      hot_length = hot_length | (length[client] & {LENGTH_BITS{hot[client]}});
      hot_cost = hot_cost | (cost[client] & {COST_BITS{hot[client]}});
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int client = CLIENTS - 1; client >= 0; client--) begin
      hot_above[client] = seen;
      seen = seen | hot[client];
    end
  end

  assign finish = start + TAG_BITS'(hot_length * hot_cost);

  // sign of the difference, the lower client number first on a tie
  for (genvar client = 0; client < CLIENTS; client++) begin : g_compare
    logic [TAG_BITS-1:0] difference;
    assign difference = finish + ~tag[client] + TAG_BITS'(hot_above[client]);
    assign first[client] = difference[TAG_BITS-1];
  end

endmodule
