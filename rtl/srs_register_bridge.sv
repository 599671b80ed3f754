module srs_register_bridge (
  // fabric half
  input  logic        clk_fabric,
  input  logic        fabric_reset,
  input  logic        fabric_request,
  input  logic        fabric_write,
  input  logic [11:2] fabric_address,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_ready,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,

  // line half
  input  logic        clk_line,
  input  logic        line_reset,
  output logic        line_request,
  output logic        line_write,
  output logic [11:2] line_address,
  output logic [31:0] line_wdata,
  input  logic        line_done,
  input  logic        line_error,
  input  logic [31:0] line_rdata
);

  // fabric cycles after a fabric reset before a new request may rise
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  // line half
  logic request_line;
  logic armed;
  logic busy;
  logic acknowledge;
  logic accept;
  logic held_error;
  logic [31:0] held_rdata;

  srs_sync u_request_sync (
    .clk (clk_line),
    .in  (fabric_request),
    .out (request_line)
  );

  assign accept = request_line && armed && !busy && !acknowledge;

  // armed records a low request since the last accept or reset, so only a
  // fresh rise starts an access
  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      line_request <= 1'b0;
      line_write <= 1'b0;
      line_address <= '0;
      line_wdata <= '0;
    end else begin
      line_request <= accept;

      if (!request_line) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end

      if (accept) begin
        busy <= 1'b1;
        line_write <= fabric_write;
        line_address <= fabric_address;
        line_wdata <= fabric_wdata;
      end else if (line_done) begin
        busy <= 1'b0;
      end

      // a request that fell during the access was abandoned by a fabric
      // reset, so it gets no acknowledge
      if (line_done) begin
        acknowledge <= request_line && !armed;
      end else if (!request_line) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // kept through a line reset, because the fabric half can still see the
  // last acknowledge for two edges after the reset has cleared it
  always_ff @(posedge clk_line) begin
    if (line_done) begin
      held_error <= line_error;
      held_rdata <= line_rdata;
    end
  end

  // fabric half
  logic acknowledge_fabric;
  logic core_reset_fabric;
  logic [2:0] settle_count;
  logic settled;

  srs_sync u_acknowledge_sync (
    .clk (clk_fabric),
    .in  (acknowledge),
    .out (acknowledge_fabric)
  );

  srs_sync u_core_reset_sync (
    .clk (clk_fabric),
    .in  (line_reset),
    .out (core_reset_fabric)
  );

  // an acknowledge raised just before the line half saw an abandoned request
  // fall can still be on its way, so new requests wait out that round trip
  always_ff @(posedge clk_fabric) begin
    if (fabric_reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count == SETTLE_CYCLES;

  assign fabric_ready = settled && !acknowledge_fabric && !core_reset_fabric;
  assign fabric_done = settled && (core_reset_fabric || (fabric_request && acknowledge_fabric));
  assign fabric_error = core_reset_fabric || held_error;
  assign fabric_rdata = held_rdata;

  // handshake checks
  assert property (@(posedge clk_line) disable iff (line_reset)
    line_done |-> busy)
    else $error("register done without an access");

  assert property (@(posedge clk_fabric) disable iff (fabric_reset)
    $rose(fabric_request) |-> $past(fabric_ready))
    else $error("register request raised while the bridge was not ready");

endmodule
