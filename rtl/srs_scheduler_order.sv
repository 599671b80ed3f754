module srs_scheduler_order
  import srs_pkg::*;
(
  input  logic               clk,
  input  logic               update,
  input  logic [CLIENTS-1:0] hot,
  input  logic [CLIENTS-1:0] hot_first,
  input  logic [CLIENTS-1:0] candidate,
  output logic [CLIENTS-1:0] winner
);

  localparam int PAIRS = CLIENTS * (CLIENTS - 1) / 2;

  function automatic int pair_index(input int low, input int high);
    return low * CLIENTS - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // bit of pair (low, high): low goes first
  logic [PAIRS-1:0] low_first;

  always_ff @(posedge clk) begin
    for (int low = 0; low < CLIENTS - 1; low++) begin
      for (int high = low + 1; high < CLIENTS; high++) begin
        if (update && hot[low]) begin
          low_first[pair_index(low, high)] <= hot_first[high];
        end else if (update && hot[high]) begin
          low_first[pair_index(low, high)] <= !hot_first[low];
        end
      end
    end
  end

  // stored order among the other candidates
  logic [CLIENTS-1:0][CLIENTS-1:0] goes_first;
  logic [CLIENTS-1:0] updated;
  logic [CLIENTS-1:0] settled;
  logic hot_candidate;

  assign updated = hot & {CLIENTS{update}};
  assign settled = candidate & ~updated;
  assign hot_candidate = |(candidate & updated);

  always_comb begin
    for (int row = 0; row < CLIENTS; row++) begin
      for (int column = 0; column < CLIENTS; column++) begin
        if (row == column) begin
          goes_first[row][column] = 1'b1;
        end else if (row < column) begin
          goes_first[row][column] = low_first[pair_index(row, column)];
        end else begin
          goes_first[row][column] = !low_first[pair_index(column, row)];
        end
      end
    end
  end

  // the hot client takes its fresh comparisons
  always_comb begin
    for (int row = 0; row < CLIENTS; row++) begin
      if (updated[row]) begin
        winner[row] = candidate[row] & (&(hot_first | ~candidate | updated));
      end else begin
        winner[row] = settled[row] & (!hot_candidate | !hot_first[row]) & (&(goes_first[row] | ~settled));
      end
    end
  end

endmodule
