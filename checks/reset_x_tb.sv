`timescale 1ns / 1ps

module reset_x_tb;

  localparam real LINE_HALF = 0.470588;
  localparam real FABRIC_HALF = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic         clk_line = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_line_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         egr_req_valid = 1'b0;
  logic [4:0]   egr_req_trib = '0;
  logic         egr_valid;
  logic [4:0]   egr_trib;
  logic [127:0] egr_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [7:0]   scan_out;

  srs dut (
    .clk_line      (clk_line),
    .clk_fabric    (clk_fabric),
    .clk_scan      (1'b0),
    .rst_line_n    (rst_line_n),
    .rst_fabric_n  (rst_fabric_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .ing_valid     (1'b0),
    .ing_trib      ('0),
    .ing_data      ('0),
    .egr_req_valid (egr_req_valid),
    .egr_req_trib  (egr_req_trib),
    .egr_valid     (egr_valid),
    .egr_trib      (egr_trib),
    .egr_data      (egr_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  always #(LINE_HALF) clk_line = ~clk_line;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // both resets from time 0, released together
  logic checking = 1'b0;
  integer line_unknown = 0;
  integer fabric_unknown = 0;
  integer answers = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_line);
    rst_line_n = 1'b1;
    rst_fabric_n = 1'b1;
    checking = 1'b1;

    // calendar requests on every third cycle, over every ID
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      egr_req_valid = (cycle % 3 == 0);
      egr_req_trib = 5'(cycle / 3);
      @(negedge clk_line);
    end
    egr_req_valid = 1'b0;
    repeat (16) @(negedge clk_line);

    $display("line cycles with an unknown egress control: %0d", line_unknown);
    $display("fabric cycles with an unknown AHB control: %0d", fabric_unknown);
    $display("answers seen: %0d", answers);
    if (line_unknown != 0 || fabric_unknown != 0) begin
      $error("control outputs unknown after reset");
    end
    if (answers == 0) begin
      $error("no calendar request was answered");
    end
    $finish;
  end

  // controls sampled just before each rising edge
  always @(negedge clk_line) begin
    if (checking) begin
      if ($isunknown(egr_valid) || (egr_valid === 1'b1 && $isunknown(egr_trib))) begin
        line_unknown++;
        if (line_unknown <= 5) begin
          $display("%0.3f ns: egr_valid %b, egr_trib %b", $realtime, egr_valid, egr_trib);
        end
      end
      if (egr_valid === 1'b1) begin
        answers++;
      end
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fabric_unknown++;
        if (fabric_unknown <= 5) begin
          $display("%0.3f ns: ahb_hreadyout %b, ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

endmodule
