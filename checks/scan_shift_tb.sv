`timescale 1ns / 1ps

module scan_shift_tb;

  logic       clk_scan = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  srs dut (
    .clk_line      (1'b0),
    .clk_fabric    (1'b0),
    .clk_scan      (clk_scan),
    .rst_line_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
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

  // clk_scan at its 10 ns period
  always #5 clk_scan = ~clk_scan;

  // each line of the vector file: scan_in, expected scan_out and compare mask, in hex
  integer     file;
  integer     cycle;
  integer     fields;
  logic [7:0] drive;
  logic [7:0] expected;
  logic [7:0] mask;
  integer     compared [8];
  integer     mismatches [8];
  string      path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int chain = 0; chain < 8; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    cycle = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h\n", drive, expected, mask);
      if (fields != 3) begin
        $fatal(1, "unparsed vector line %0d", cycle);
      end

      // compare just before the edge, then drive the next bit after it
      @(negedge clk_scan);
      for (int chain = 0; chain < 8; chain++) begin
        if (mask[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[chain]);
            end
          end
        end
      end
      scan_in = drive;
      cycle++;
    end
    $fclose(file);

    for (int chain = 0; chain < 8; chain++) begin
      $display("chain %0d: %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
      if (compared[chain] == 0 || mismatches[chain] != 0) begin
        $error("chain %0d fails", chain);
      end
    end
    $display("scan shift: %0d cycles", cycle);
    $finish;
  end

endmodule
