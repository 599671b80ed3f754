module srs_clock_reset (
  input  logic       clk_line_pin,
  input  logic       clk_fabric_pin,
  input  logic       clk_scan,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_line_n,
  input  logic       rst_fabric_n,
  output logic       clk_line_root,
  output logic       clk_fabric_root,
  output logic       clk_queue,
  output logic       clk_sched,
  output logic       line_reset,
  output logic       queue_reset,
  output logic       sched_reset,
  output logic       fabric_reset,
  output logic       queue_phase,
  output logic [1:0] sched_phase
);

  // line cycles from the divider restart to the release of the queue and
  // scheduler synchronizers, and to the release of the line domain
  localparam logic [3:0] CORE_RELEASE_COUNT = 4'd2;
  localparam logic [3:0] LINE_RELEASE_COUNT = 4'd11;

  // root scan muxes
  srs_clock_mux u_line_root_mux (
    .clk0    (clk_line_pin),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_line_root)
  );

  srs_clock_mux u_fabric_root_mux (
    .clk0    (clk_fabric_pin),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_fabric_root)
  );

  // root resets
  logic root_reset;

  srs_reset_sync u_root_reset_sync (
    .clk     (clk_line_root),
    .reset_n (rst_line_n),
    .reset   (root_reset)
  );

  srs_reset_sync u_fabric_reset_sync (
    .clk     (clk_fabric_root),
    .reset_n (rst_fabric_n),
    .reset   (fabric_reset)
  );

  // dividers
  logic scan_mode_line;
  logic divider_hold;
  logic queue_divider;
  logic sched_divider;

  srs_sync u_scan_mode_sync (
    .clk (clk_line_root),
    .in  (scan_mode),
    .out (scan_mode_line)
  );

  // the dividers stay at zero through shift, so both divided clocks rise
  // together at the first line edge after the hold ends
  assign divider_hold = root_reset | scan_mode_line;

  // blocking assignments make the divided clocks rise in the same simulation
  // step as clk_line and before the line registers change, as the balanced
  // tree does in silicon. With nonblocking ones every capture from the line
  // domain into the queue or scheduler domain would take the new value.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_line_root) begin
    if (divider_hold) begin
      sched_divider = 1'b0;
      queue_divider = 1'b0;
    end else begin
      sched_divider = sched_divider ^ ~queue_divider;
      queue_divider = ~queue_divider;
    end
  end
  /* verilator lint_on BLKSEQ */

  // phases
  always_ff @(posedge clk_line_root) begin
    if (divider_hold) begin
      queue_phase <= 1'b0;
      sched_phase <= 2'd3;
    end else begin
      queue_phase <= ~queue_phase;
      sched_phase <= sched_phase + 2'd1;
    end
  end

  // bypass muxes, with the shift leg delayed like a divider output
  logic queue_delayed;
  logic sched_delayed;

  srs_clock_delay u_queue_delay (
    .clk     (clk_line_root),
    .clk_out (queue_delayed)
  );

  srs_clock_delay u_sched_delay (
    .clk     (clk_line_root),
    .clk_out (sched_delayed)
  );

  srs_clock_mux u_queue_bypass_mux (
    .clk0    (queue_divider),
    .clk1    (queue_delayed),
    .select  (scan_mode),
    .clk_out (clk_queue)
  );

  srs_clock_mux u_sched_bypass_mux (
    .clk0    (sched_divider),
    .clk1    (sched_delayed),
    .select  (scan_mode),
    .clk_out (clk_sched)
  );

  // release sequence
  logic [3:0] release_count;
  logic core_release;
  logic core_reset_n;

  always_ff @(posedge clk_line_root) begin
    if (root_reset) begin
      release_count <= '0;
      core_release <= 1'b0;
      line_reset <= 1'b1;
    end else begin
      if (release_count != LINE_RELEASE_COUNT) begin
        release_count <= release_count + 4'd1;
      end
      if (release_count == CORE_RELEASE_COUNT) begin
        core_release <= 1'b1;
      end
      if (release_count == LINE_RELEASE_COUNT) begin
        line_reset <= 1'b0;
      end
    end
  end

  // the divided clocks stop in reset, so these synchronizers assert
  // straight from the pin and release on their own edges after core_release
  assign core_reset_n = rst_line_n & core_release;

  srs_reset_sync u_queue_reset_sync (
    .clk     (clk_queue),
    .reset_n (core_reset_n),
    .reset   (queue_reset)
  );

  srs_reset_sync u_sched_reset_sync (
    .clk     (clk_sched),
    .reset_n (core_reset_n),
    .reset   (sched_reset)
  );

  // scan_en is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_en;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan_en = scan_en;

  // divider phase checks
  assert property (@(posedge clk_line_root) disable iff (root_reset || !rst_line_n)
    queue_phase == queue_divider)
    else $error("queue_phase disagrees with the queue divider");

  assert property (@(posedge clk_line_root) disable iff (root_reset || !rst_line_n)
    sched_divider == (sched_phase < 2'd2))
    else $error("sched_phase disagrees with the scheduler divider");

  assert property (@(posedge clk_line_root) disable iff (root_reset || !rst_line_n)
    queue_phase == !sched_phase[0])
    else $error("queue_phase and sched_phase are out of step");

  assert property (@(posedge clk_line_root) disable iff (root_reset || !rst_line_n)
    $fell(divider_hold) |-> !queue_divider && !sched_divider)
    else $error("dividers not at rest when the hold ends");

  assert property (@(posedge clk_line_root) disable iff (root_reset || !rst_line_n)
    $fell(divider_hold) |=> queue_divider && sched_divider && sched_phase == 2'd0)
    else $error("divided clocks did not rise together after the hold");

  assert property (@(posedge clk_line_root) disable iff (root_reset || !rst_line_n)
    !line_reset |-> !queue_reset && !sched_reset)
    else $error("line domain released before the queue or scheduler domain");

endmodule
