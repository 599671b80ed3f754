`timescale 1ns / 1ps

// Divider phase: the queue and scheduler dividers rest at zero while the line reset or scan_mode holds them,
// and rise together at the third rising edge of clk_line after rst_line_n rises or scan_mode falls; from
// there clk_queue toggles at every edge of clk_line, and clk_sched rises at every fourth, with clk_queue.
// The probes QUEUE_DIVIDER and SCHED_DIVIDER are defined ahead of this file by checks/divider_phase.py,
// as the divider registers of the RTL or as the outputs of the divider cells of a netlist.
module divider_phase_tb;

  localparam real LINE_HALF = 0.470588;
  localparam real SCAN_HALF = 5.0;
  localparam real FABRIC_HALF = 1.0;
  localparam int RUN_EDGES = 40;
  localparam int SHIFT_EDGES = 12;
  // the hold ends two edges after its release (two synchronizer stages), and the dividers rise at the next
  localparam int FIRST_RISE = 3;

  logic       clk_line = 1'b0;
  logic       clk_scan = 1'b0;
  logic       clk_fabric = 1'b0;
  logic       rst_line_n = 1'b0;
  logic       rst_fabric_n = 1'b0;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_out;

  srs dut (
    .clk_line      (clk_line),
    .clk_fabric    (clk_fabric),
    .clk_scan      (clk_scan),
    .rst_line_n    (rst_line_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .ing_valid     (1'b0),
    .ing_trib      ('0),
    .ing_data      ('0),
    .egr_req_valid (1'b0),
    .egr_req_trib  ('0),
    .egr_valid     (),
    .egr_trib      (),
    .egr_data      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // clk_line and clk_scan run only when the test says so, so that each edge is counted
  logic line_run = 1'b0;
  logic scan_run = 1'b0;
  always #(LINE_HALF) clk_line = line_run ? ~clk_line : 1'b0;
  always #(SCAN_HALF) clk_scan = scan_run ? ~clk_scan : 1'b0;

  integer checked = 0;
  integer mismatches = 0;

  function automatic logic queue_now();
    return `QUEUE_DIVIDER;
  endfunction

  function automatic logic sched_now();
    return `SCHED_DIVIDER;
  endfunction

  // after rising edge number 'count' of the counted clock, the dividers must read the given values
  task automatic expect_dividers(string phase, int count, logic queue, logic sched);
    logic queue_seen;
    logic sched_seen;
    queue_seen = queue_now();
    sched_seen = sched_now();
    checked++;
    if (queue_seen !== queue || sched_seen !== sched) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("%s, edge %0d: queue divider %b, scheduler divider %b, expected %b and %b", phase, count,
                 queue_seen, sched_seen, queue, sched);
      end
    end
  endtask

  // count rising edges of clk_line from a release at a falling edge, checking the dividers before each
  // next rising edge
  task automatic line_edges_after_release(string phase);
    for (int count = 1; count <= RUN_EDGES; count++) begin
      @(posedge clk_line);
      @(negedge clk_line);
      if (count < FIRST_RISE) begin
        expect_dividers(phase, count, 1'b0, 1'b0);
      end else begin
        expect_dividers(phase, count, ((count - FIRST_RISE) % 2) == 0, ((count - FIRST_RISE) % 4) < 2);
      end
    end
  endtask

  initial begin
    // both resets held from time 0 with clk_line running
    line_run = 1'b1;
    repeat (8) @(posedge clk_fabric);
    for (int count = 1; count <= 6; count++) begin
      @(negedge clk_line);
      expect_dividers("line reset held", count, 1'b0, 1'b0);
    end
    rst_line_n = 1'b1;
    rst_fabric_n = 1'b1;
    line_edges_after_release("after the line reset");

    // the line reset alone, asserted and released while the block runs
    rst_line_n = 1'b0;
    for (int count = 1; count <= 6; count++) begin
      @(negedge clk_line);
      expect_dividers("line reset alone", count, 1'b0, 1'b0);
    end
    rst_line_n = 1'b1;
    line_edges_after_release("after the line reset alone");

    // shift: clk_line stopped low, scan_mode and scan_en raised, clk_scan runs; from the third edge of
    // clk_scan the dividers rest
    line_run = 1'b0;
    #(4 * LINE_HALF);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_HALF);
    scan_run = 1'b1;
    for (int count = 1; count <= SHIFT_EDGES; count++) begin
      @(posedge clk_scan);
      @(negedge clk_scan);
      if (count >= FIRST_RISE) begin
        expect_dividers("in shift", count, 1'b0, 1'b0);
      end
    end

    // leave shift with both clocks low, then start clk_line again
    scan_run = 1'b0;
    #(2 * SCAN_HALF);
    scan_en = 1'b0;
    #(SCAN_HALF);
    scan_mode = 1'b0;
    #(SCAN_HALF);
    line_run = 1'b1;
    line_edges_after_release("after scan_mode falls");

    $display("edges checked: %0d", checked);
    $display("mismatches: %0d", mismatches);
    if (mismatches != 0) begin
      $error("the dividers left their phase");
    end
    $finish;
  end

endmodule
