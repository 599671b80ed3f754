module srs_scheduler_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  // positions after the last grant come first
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] late_request;
  logic [WIDTH-1:0] late_grant;
  logic [WIDTH-1:0] early_grant;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      after_last[index] = seen;
      seen = seen | last[index];
    end
  end

  assign late_request = request & after_last;
  assign late_grant = late_request & (~late_request + WIDTH'(1));
  assign early_grant = request & (~request + WIDTH'(1));
  assign grant = (|late_request) ? late_grant : early_grant;

endmodule
