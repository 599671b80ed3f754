module srs_scheduler_cost
  import srs_pkg::*;
#(
  parameter int COST_BITS = 13
) (
  input  logic [WEIGHT_BITS-1:0] weight,
  output logic [COST_BITS-1:0]   cost
);

  localparam int ENTRIES = 2 ** WEIGHT_BITS;

  // floor(4096 / weight)
  // weight 0 is never granted, but a client leaving it keeps this entry until
  // its cost is next refreshed, so it is charged as weight 1
  function automatic logic [ENTRIES-1:0][COST_BITS-1:0] cost_table();
    logic [ENTRIES-1:0][COST_BITS-1:0] entries;
    entries[0] = COST_BITS'(4096);
    for (int index = 1; index < ENTRIES; index++) begin
      entries[index] = COST_BITS'(4096 / index);
    end
    return entries;
  endfunction

  localparam logic [ENTRIES-1:0][COST_BITS-1:0] COST_TABLE = cost_table();

  assign cost = COST_TABLE[weight];

endmodule
