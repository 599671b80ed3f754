`timescale 1ns/1ps

module srs_tb;
  import srs_pkg::*;
  import srs_model::*;

  // clocks, resets and test pins
  logic clk_line;
  logic clk_fabric;
  logic clk_scan;
  logic rst_line_n;
  logic rst_fabric_n;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // line side
  logic ing_valid;
  logic [4:0] ing_trib;
  logic [127:0] ing_data;
  logic egr_req_valid;
  logic [4:0] egr_req_trib;
  logic egr_valid;
  logic [4:0] egr_trib;
  logic [127:0] egr_data;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  srs dut (
    .clk_line(clk_line),
    .clk_fabric(clk_fabric),
    .clk_scan(clk_scan),
    .rst_line_n(rst_line_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_trib(ing_trib),
    .ing_data(ing_data),
    .egr_req_valid(egr_req_valid),
    .egr_req_trib(egr_req_trib),
    .egr_valid(egr_valid),
    .egr_trib(egr_trib),
    .egr_data(egr_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_BAD_IDS = 12'h008;
  localparam logic [11:0] ADDRESS_SIZE = 12'h00C;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h100;
  localparam logic [11:0] ADDRESS_REGION = 12'h200;
  localparam logic [11:0] ADDRESS_INGRESS_MAP = 12'h300;
  localparam logic [11:0] ADDRESS_EGRESS_MAP = 12'h380;
  localparam logic [11:0] ADDRESS_CHEC_ERRORS = 12'h400;
  localparam logic [11:0] ADDRESS_THEC_ERRORS = 12'h480;
  localparam logic [11:0] ADDRESS_DROPS = 12'h500;
  localparam logic [11:0] ADDRESS_SYNC_STATE = 12'h580;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABANDONED = 2;

  // an accepted transfer passes the bridge's two synchronizers and the line-domain pipeline, so it is answered OKAY after
  // no fewer than seven wait states (Salween-SRS interface, AHB-Lite)
  localparam int BRIDGE_WAITS_MIN = 7;

  // write room seeds of the drops run, at 20 clients
  localparam int ROOM_SEEDS[3] = '{391, 1035, 1061};

  localparam int PATTERN_OFF = 0;
  localparam int PATTERN_SEQUENCE = 1;
  localparam int PATTERN_RANDOM = 2;

  localparam int REQUEST_NONE = 0;
  localparam int REQUEST_REQUIRED = 1;
  localparam int REQUEST_OPTIONAL = 2;
  localparam int REQUEST_FORBIDDEN = 3;

  // the block may take some line cycles after rst_line_n rises to leave reset
  localparam int RELEASE_CYCLES = 40;

  // settings
  string test;
  int seed;
  real period_ns;
  real fabric_offset_ns;
  srs_reference model;
  bit bench_ready = 1'b0;
  int earlier_errors = 0;
  longint cycle = 0;
  event line_tick;
  event fabric_tick;

  // traffic patterns
  int ingress_mode;
  int ingress_sequence[$];
  int ingress_position;
  int ingress_list[$];
  int ingress_percent;
  int ingress_burst_max;
  int ingress_burst_left;
  int ingress_burst_trib;
  int ingress_budget[CLIENTS];
  int calendar_mode;
  int calendar_sequence[$];
  int calendar_position;
  int calendar_list[$];
  int calendar_percent;
  int calendar_burst_max;
  int calendar_burst_left;
  int calendar_burst_trib;
  bit release_word_pending;

  // request history for the fixed latency
  int history_kind[16];
  int history_trib[16];
  longint history_cycle[16];
  bit answer_checking;
  bit line_in_reset;
  longint line_assert_cycle;
  longint seed_start_cycle = 0;
  longint line_release_cycle;
  longint answers;
  bit fabric_checking;
  bit fabric_edge_in_reset = 1'b0;
  bit scan_clock_run = 1'b0;

  // counters read so far, since the last line reset
  int chec_read[CLIENTS];
  int thec_read[CLIENTS];
  int drops_read[CLIENTS];

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // clocks

  initial begin
    real edge_ns;
    clk_line = 1'b0;
    wait (bench_ready);
    edge_ns = $realtime;
    forever begin
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_line = ~clk_line;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    wait (bench_ready);
    #(fabric_offset_ns);
    forever begin
      #1.0;
      clk_fabric = ~clk_fabric;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      wait (scan_clock_run);
      #5.0;
      clk_scan = ~clk_scan;
    end
  end

  // line side: check the answers, then drive the next word and request

  always @(negedge clk_line) begin
    if (bench_ready) begin
      cycle++;
      model.cycle = cycle;
      model.time_ns = $realtime;
      check_answer();
      drive_ingress();
      drive_request();
      -> line_tick;
    end
  end

  // a fabric edge with rst_fabric_n low, where the slave takes no transfer, even one whose address phase was on the bus as the
  // reset fell
  always @(posedge clk_fabric) begin
    fabric_edge_in_reset <= !rst_fabric_n;
  end

  always @(negedge clk_fabric) begin
    if (bench_ready) begin
      if (fabric_checking && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
        fail("ahb_hreadyout or ahb_hresp is unknown");
      end

      // an AHB-Lite slave in reset drives hreadyout high and hresp low, and the synchronous reset of the slave acts at the
      // first fabric edge after rst_fabric_n falls
      if (fabric_checking && fabric_edge_in_reset && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("ahb_hreadyout %b and ahb_hresp %b after a fabric edge in reset, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      end
      -> fabric_tick;
    end
  end

  task automatic check_answer();
    int slot;
    int kind;
    slot = int'((cycle - EGRESS_LATENCY) % 16);
    kind = history_kind[slot];
    if (kind != REQUEST_NONE && line_assert_cycle >= history_cycle[slot]) begin
      kind = cycle >= line_assert_cycle + 2 ? REQUEST_FORBIDDEN : REQUEST_OPTIONAL;
    end
    if (!answer_checking) begin
      return;
    end
    if ($isunknown(egr_valid)) begin
      fail("egr_valid is unknown");
      return;
    end
    if (line_in_reset && cycle >= line_assert_cycle + 2 && egr_valid) begin
      fail("egr_valid is high while the line domain is in reset");
      return;
    end
    if (!egr_valid) begin
      if (kind == REQUEST_REQUIRED) begin
        fail($sformatf("request for tributary %0d in line cycle %0d was not answered %0d cycles later%s", history_trib[slot], history_cycle[slot],
          EGRESS_LATENCY, late_answer_hint()));
      end
      return;
    end
    if (kind == REQUEST_NONE || kind == REQUEST_FORBIDDEN) begin
      fail($sformatf("egr_valid is high (tributary %0d) with no request %0d cycles earlier%s", egr_trib, EGRESS_LATENCY, early_answer_hint()));
      return;
    end
    if ($isunknown(egr_trib) || $isunknown(egr_data)) begin
      fail("egr_trib or egr_data is unknown in an answer");
      return;
    end
    if (egr_trib != history_trib[slot]) begin
      fail($sformatf("answer names tributary %0d, the request %0d cycles earlier named %0d", egr_trib, EGRESS_LATENCY, history_trib[slot]));
      return;
    end
    answers++;
    if (egr_trib >= CLIENTS) begin
      if (egr_data != {4{CORE_HEADER_SCRAMBLE}}) begin
        fail($sformatf("answer for tributary %0d, at or above CLIENTS, is %032h, expected idle frames", egr_trib, egr_data));
      end
    end else if (history_cycle[slot] > line_assert_cycle) begin
      model.egress_word(egr_trib, egr_data);
    end
  endtask

  function automatic string late_answer_hint();
    int slot;
    slot = int'((cycle - EGRESS_LATENCY + 1) % 16);
    if (history_kind[slot] == REQUEST_NONE) begin
      return " (the answer may come one cycle early)";
    end
    return "";
  endfunction

  function automatic string early_answer_hint();
    int slot;
    slot = int'((cycle - EGRESS_LATENCY - 1) % 16);
    if (history_kind[slot] != REQUEST_NONE && history_trib[slot] == egr_trib) begin
      return " (it matches the request one cycle earlier, so the latency looks like 13)";
    end
    slot = int'((cycle - EGRESS_LATENCY + 1) % 16);
    if (history_kind[slot] != REQUEST_NONE && history_trib[slot] == egr_trib) begin
      return " (it matches the request one cycle later, so the latency looks like 11)";
    end
    return "";
  endfunction

  function automatic bit word_accepted(int t);
    return rst_line_n && !line_in_reset && cycle > line_release_cycle + RELEASE_CYCLES && model.ingress_enable && t < CLIENTS;
  endfunction

  function automatic bit trib_allowed(int t);
    return t >= CLIENTS || t >= 0 && ingress_budget[t] != 0;
  endfunction

  function automatic int pick_ingress();
    int t;
    int tries;
    case (ingress_mode)
      PATTERN_SEQUENCE: begin
        t = ingress_sequence[ingress_position % ingress_sequence.size()];
        ingress_position++;
        return trib_allowed(t) ? t : -1;
      end
      PATTERN_RANDOM: begin
        if (model.random.below(100) >= ingress_percent) begin
          return -1;
        end
        if (ingress_burst_left > 0 && trib_allowed(ingress_burst_trib)) begin
          ingress_burst_left--;
          return ingress_burst_trib;
        end
        for (tries = 0; tries < 8; tries++) begin
          t = ingress_list[model.random.below(ingress_list.size())];
          if (trib_allowed(t)) begin
            ingress_burst_trib = t;
            ingress_burst_left = model.random.below(ingress_burst_max);
            return t;
          end
        end
        return -1;
      end
      default: return -1;
    endcase
  endfunction

  task automatic drive_ingress();
    int t;
    logic [127:0] word;
    ing_valid <= 1'b0;
    if (release_word_pending) begin

      // a word in the first cycle after the line reset ends, on a tributary that carries nothing else
      release_word_pending = 0;
      ing_valid <= 1'b1;
      ing_trib <= 5'(CLIENTS - 1);
      ing_data <= '0;
      return;
    end
    t = pick_ingress();
    if (t < 0) begin
      return;
    end
    if (t >= CLIENTS) begin
      ing_valid <= 1'b1;
      ing_trib <= 5'(t);
      ing_data <= {4{model.random.next()}};
      return;
    end
    if (ingress_budget[t] > 0) begin
      ingress_budget[t]--;
    end
    word = model.send_word(t, word_accepted(t));
    ing_valid <= 1'b1;
    ing_trib <= 5'(t);
    ing_data <= word;
  endtask

  function automatic int pick_request();
    int t;
    case (calendar_mode)
      PATTERN_SEQUENCE: begin
        t = calendar_sequence[calendar_position % calendar_sequence.size()];
        calendar_position++;
        return t;
      end
      PATTERN_RANDOM: begin
        if (model.random.below(100) >= calendar_percent) begin
          return -1;
        end
        if (calendar_burst_left > 0) begin
          calendar_burst_left--;
          return calendar_burst_trib;
        end
        t = calendar_list[model.random.below(calendar_list.size())];
        calendar_burst_trib = t;
        calendar_burst_left = model.random.below(calendar_burst_max);
        return t;
      end
      default: return -1;
    endcase
  endfunction

  task automatic drive_request();
    int t;
    int slot;
    slot = int'(cycle % 16);
    t = pick_request();
    history_cycle[slot] = cycle;
    if (t < 0) begin
      history_kind[slot] = REQUEST_NONE;
      egr_req_valid <= 1'b0;
      return;
    end
    history_trib[slot] = t;
    if (!rst_line_n || line_in_reset) begin
      history_kind[slot] = REQUEST_FORBIDDEN;
    end else if (cycle <= line_release_cycle + RELEASE_CYCLES) begin
      history_kind[slot] = REQUEST_OPTIONAL;
    end else begin
      history_kind[slot] = REQUEST_REQUIRED;
    end
    egr_req_valid <= 1'b1;
    egr_req_trib <= 5'(t);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(line_tick);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(fabric_tick);
  endtask

  // traffic set-up

  task automatic set_ingress_round_robin(int first, int last);
    ingress_sequence.delete();
    for (int t = first; t <= last; t++) begin
      ingress_sequence.push_back(t);
    end
    ingress_position = 0;
    ingress_mode = PATTERN_SEQUENCE;
  endtask

  task automatic set_calendar_round_robin(int first, int last);
    calendar_sequence.delete();
    for (int t = first; t <= last; t++) begin
      calendar_sequence.push_back(t);
    end
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
  endtask

  task automatic set_ingress_random(int first, int last, int percent, int burst);
    ingress_list.delete();
    for (int t = first; t <= last; t++) begin
      ingress_list.push_back(t);
    end
    ingress_percent = percent;
    ingress_burst_max = burst;
    ingress_burst_left = 0;
    ingress_mode = PATTERN_RANDOM;
  endtask

  task automatic set_calendar_random(int first, int last, int percent, int burst);
    calendar_list.delete();
    for (int t = first; t <= last; t++) begin
      calendar_list.push_back(t);
    end
    calendar_percent = percent;
    calendar_burst_max = burst;
    calendar_burst_left = 0;
    calendar_mode = PATTERN_RANDOM;
  endtask

  function automatic void push_frame(int t, int kind, int length, bit bad_chec, bit bad_thec, bit bad_type);
    frame_request_t request;
    request.kind = kind;
    request.length = length;
    request.bad_chec = bad_chec;
    request.bad_thec = bad_thec;
    request.bad_type = bad_type;
    model.script[t].push_back(request);
  endfunction

  // start each stream with a word of idle frames so that the first data frame is delivered
  function automatic void start_stream(int t, int length_min, int length_max, int idle_max, bit pace);
    for (int i = 0; i < 4; i++) begin
      push_frame(t, FRAME_IDLE, 0, 0, 0, 0);
    end
    model.generate_data[t] = 1;
    model.length_min[t] = length_min;
    model.length_max[t] = length_max;
    model.idle_min[t] = 0;
    model.idle_max[t] = idle_max;
    model.pace[t] = pace;
  endfunction

  // AHB-Lite master, one transfer at a time

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size, input bit immediate,
                              output logic [31:0] read_data, output int response);
    int waits;
    bit previous_error;
    string kind;
    read_data = '0;
    if (!immediate) begin
      @(fabric_tick);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(fabric_tick);
      waits++;
      if (waits > 4000 || !rst_fabric_n) begin
        if (rst_fabric_n) begin
          fail($sformatf("AHB address phase to %03h is never taken", address));
        end
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        response = RESPONSE_ABANDONED;
        return;
      end
    end
    @(fabric_tick);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'(model.random.next());
    previous_error = 0;
    waits = 0;
    while (1) begin
      if (!rst_fabric_n) begin
        response = RESPONSE_ABANDONED;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
      previous_error = ahb_hresp;
      @(fabric_tick);
      waits++;
      if (waits > 4000) begin
        fail($sformatf("AHB access to %03h never completes", address));
        response = RESPONSE_ABANDONED;
        return;
      end
    end
    if (ahb_hresp === 1'b1) begin
      if (!previous_error) begin
        fail($sformatf("AHB ERROR response to %03h is not two cycles long", address));
      end
      response = RESPONSE_ERROR;
    end else begin
      if (previous_error) begin
        fail($sformatf("AHB access to %03h ends OKAY after a cycle with ahb_hresp high", address));
      end
      response = RESPONSE_OKAY;
      read_data = ahb_hrdata;
      if (waits < BRIDGE_WAITS_MIN) begin
        kind = write ? "write" : "read";
        fail($sformatf("AHB %s of %03h ends OKAY after %0d wait states, fewer than the bridge's %0d", kind, address, waits,
          BRIDGE_WAITS_MIN));
      end
      if (!write && $isunknown(ahb_hrdata)) begin
        fail($sformatf("AHB read of %03h returns unknown bits", address));
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int response;
    ahb_transfer(0, address, '0, 3'd2, 0, value, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("read of %03h ends with response %0d", address, response));
    end
    note_counter(address, value);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    int response;
    logic [31:0] unused;
    ahb_transfer(1, address, value, 3'd2, 0, unused, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("write of %08h to %03h ends with response %0d", value, address, response));
      return;
    end
    shadow_write(address, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    int response;
    logic [31:0] unused;
    ahb_transfer(write, address, 32'h0, size, 0, unused, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("%s: %s of %03h with size %0d ends with response %0d, expected ERROR", what, write ? "write" : "read", address, size, response));
    end
  endtask

  function automatic void note_counter(logic [11:0] address, logic [31:0] value);
    int index;
    index = int'(address[6:2]);
    if (address >= ADDRESS_CHEC_ERRORS && address < ADDRESS_CHEC_ERRORS + 12'h80) begin
      chec_read[index] += int'(value[15:0]);
    end else if (address >= ADDRESS_THEC_ERRORS && address < ADDRESS_THEC_ERRORS + 12'h80) begin
      thec_read[index] += int'(value[15:0]);
    end else if (address >= ADDRESS_DROPS && address < ADDRESS_DROPS + 12'h80) begin
      drops_read[index] += int'(value[15:0]);
    end
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] value);
    int index;
    index = int'(address[6:2]);
    if (address == ADDRESS_CONTROL) begin
      model.ingress_enable = value[0];
      model.egress_enable = value[1];
    end else if (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 12'h80) begin
      model.weight[index] = int'(value[7:0]);
    end else if (address >= ADDRESS_REGION && address < ADDRESS_REGION + 12'h80) begin
      model.region_base[index] = int'(value[7:0]);
      model.region_last[index] = int'(value[15:8]);
    end else if (address >= ADDRESS_INGRESS_MAP && address < ADDRESS_INGRESS_MAP + 12'h80) begin
      if (!model.ingress_changing[index]) begin
        model.ingress_client[index] = int'(value[4:0]);
        model.ingress_active[index] = value[8];
      end
    end else if (address >= ADDRESS_EGRESS_MAP && address < ADDRESS_EGRESS_MAP + 12'h80) begin
      model.egress_trib[index] = int'(value[4:0]);
      if (!model.reorder_tolerant[index]) begin
        model.egress_allowed[index] = 32'h1 << value[4:0];
      end
    end
  endfunction

  function automatic void clear_counter_reads();
    for (int t = 0; t < CLIENTS; t++) begin
      chec_read[t] = 0;
      thec_read[t] = 0;
      drops_read[t] = 0;
    end
  endfunction

  // resets

  task automatic assert_line_reset();
    @(line_tick);
    rst_line_n = 1'b0;
    line_in_reset = 1;
    line_assert_cycle = cycle;
    model.line_reset();
    clear_counter_reads();
  endtask

  task automatic release_line_reset();
    rst_line_n = 1'b1;
    line_in_reset = 0;
    line_release_cycle = cycle;
  endtask

  task automatic start_bench();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941176;
    end
    cycle = 0;
    answers = 0;
    scan_clock_run = 0;
    line_assert_cycle = -1;
    line_release_cycle = 0;
    prepare_seed();
    bench_ready = 1;
    apply_resets();
  endtask

  // a fresh model, the traffic patterns cleared and the pins idle
  task automatic prepare_seed();
    model = new(longint'(seed));
    void'($value$plusargs("errors=%d", model.print_limit));
    fabric_offset_ns = 0.137 + 0.001 * model.random.below(700);
    answer_checking = 0;
    fabric_checking = 0;
    line_in_reset = 1;
    release_word_pending = 0;
    ingress_mode = PATTERN_OFF;
    calendar_mode = PATTERN_OFF;
    ingress_position = 0;
    calendar_position = 0;
    ingress_burst_left = 0;
    calendar_burst_left = 0;
    ingress_burst_trib = 0;
    calendar_burst_trib = 0;
    ingress_percent = 100;
    calendar_percent = 100;
    ingress_burst_max = 1;
    calendar_burst_max = 1;
    for (int t = 0; t < CLIENTS; t++) begin
      ingress_budget[t] = -1;
    end
    for (int i = 0; i < 16; i++) begin
      history_kind[i] = REQUEST_NONE;
      history_trib[i] = 0;
      history_cycle[i] = 0;
    end
    clear_counter_reads();
    rst_line_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ing_valid = 1'b0;
    ing_trib = '0;
    ing_data = '0;
    egr_req_valid = 1'b0;
    egr_req_trib = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    $display("test %s, seed %0d, line period %0.6f ns, CLIENTS %0d", test, seed, period_ns, CLIENTS);
  endtask

  // both resets from the start, judged once they have acted
  task automatic apply_resets();
    wait_cycles(6);
    answer_checking = 1;
    wait_cycles(14);
    fabric_checking = 1;
    rst_fabric_n = 1'b1;
    release_line_reset();
    wait_cycles(RELEASE_CYCLES + 24);
  endtask

  // The next seed of a run starts from both resets with a fresh model. The
  // errors of the models before it are kept for the verdict.
  task automatic restart_bench(int next_seed);
    calendar_mode = PATTERN_OFF;
    ingress_mode = PATTERN_OFF;
    wait_cycles(20);
    earlier_errors += model.errors;
    seed = next_seed;
    seed_start_cycle = cycle;
    line_assert_cycle = cycle;
    prepare_seed();
    apply_resets();
  endtask

  // end of traffic: send what was generated, drain the egress and compare the counters

  task automatic finish_traffic(int idle_limit);
    longint start;
    longint last_activity;
    bit busy;
    for (int t = 0; t < CLIENTS; t++) begin
      model.generate_data[t] = 0;
      model.length_list[t].delete();
    end
    start = cycle;
    busy = ingress_mode != PATTERN_OFF;
    while (busy && cycle - start < 40000) begin
      wait_cycles(16);
      busy = 0;
      for (int t = 0; t < CLIENTS; t++) begin
        if (ingress_budget[t] != 0 && model.data_pending(t)) begin
          busy = 1;
        end
      end
    end
    wait_cycles(4 * CLIENTS);
    ingress_mode = PATTERN_OFF;

    // count idle time from the later of the drain's start and the last delivery, because the last delivery can lie long before the drain
    // (in a case that begins with a line reset, for example)
    start = cycle;
    last_activity = start;
    while (model.undelivered_total() > 0 && cycle - last_activity < idle_limit) begin
      wait_cycles(8);
      if (model.last_delivery_cycle > last_activity) begin
        last_activity = model.last_delivery_cycle;
      end
    end
    wait_cycles(64);
    $display("traffic ends at line cycle %0d: %0d packets queued, %0d answers, drain took %0d cycles", cycle, model.packets_enqueued, answers, cycle - start);
  endtask

  task automatic check_counters(bit check_sync);
    logic [31:0] value;
    for (int t = 0; t < CLIENTS; t++) begin
      reg_read(ADDRESS_CHEC_ERRORS + 12'(4 * t), value);
      if (chec_read[t] != model.chec_errors[t]) begin
        fail($sformatf("CHEC_ERRORS %0d totals %0d, expected %0d", t, chec_read[t], model.chec_errors[t]));
      end
      reg_read(ADDRESS_THEC_ERRORS + 12'(4 * t), value);
      if (thec_read[t] < model.thec_errors[t] || thec_read[t] > model.thec_errors[t] + model.thec_uncertain[t]) begin
        fail($sformatf("THEC_ERRORS %0d totals %0d, expected %0d to %0d", t, thec_read[t], model.thec_errors[t],
          model.thec_errors[t] + model.thec_uncertain[t]));
      end
      reg_read(ADDRESS_DROPS + 12'(4 * t), value);
      if (check_sync) begin
        reg_expect(ADDRESS_SYNC_STATE + 12'(4 * t), 32'(model.rx_state[t]), $sformatf("SYNC_STATE %0d", t));
      end
    end
    model.check_drops(drops_read);
  endtask

  task automatic check_sync_states();
    for (int t = 0; t < CLIENTS; t++) begin
      reg_expect(ADDRESS_SYNC_STATE + 12'(4 * t), 32'(model.rx_state[t]), $sformatf("SYNC_STATE %0d", t));
    end
  endtask

  // runs

  task automatic test_workload();
    real gigabits;
    real window_ns;
    longint window_start;
    longint idle_frames;
    for (int t = 0; t < CLIENTS; t++) begin
      start_stream(t, 64, 64, 0, 0);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    set_calendar_round_robin(0, CLIENTS - 1);
    wait_cycles(3000);

    model.window_open = 1;
    model.window_words = 0;
    model.window_idle_bytes = 0;
    window_start = cycle;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(4000);
    model.window_open = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    window_ns = real'(cycle - window_start) * period_ns;
    gigabits = real'(model.window_words * 16 - model.window_idle_bytes) * 8.0 / window_ns;
    idle_frames = 0;
    for (int t = 0; t < CLIENTS; t++) begin
      idle_frames += model.window_idle_frames[t];
    end
    $display("window of %0d line cycles: %0d words answered, %0d idle frames", cycle - window_start, model.window_words, idle_frames);
    $display("FIGURE egress_gbps %0.3f", gigabits);
    if (gigabits < 136.0) begin
      fail($sformatf("egress rate %0.3f Gb/s is below 136.0", gigabits));
    end

    finish_traffic(1000);
    check_counters(1);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_delineation();
    int special_first;
    special_first = 12;
    for (int t = 0; t < special_first; t++) begin
      start_stream(t, 64, 110, 3, 1);
    end

    // hunt from garbage, then frames
    push_frame(special_first, FRAME_GARBAGE, 41, 0, 0, 0);
    model.generate_data[special_first] = 1;
    model.length_min[special_first] = 64;
    model.length_max[special_first] = 100;
    model.idle_max[special_first] = 2;
    model.pace[special_first] = 1;

    // left in presync: a header found in hunt whose successor never arrives
    push_frame(special_first + 1, FRAME_GARBAGE, 23, 0, 0, 0);
    push_frame(special_first + 1, FRAME_DATA, 1000, 0, 0, 0);
    ingress_budget[special_first + 1] = 4;

    // presync back to hunt on a bad header where the first one pointed
    push_frame(special_first + 2, FRAME_GARBAGE, 30, 0, 0, 0);
    push_frame(special_first + 2, FRAME_DATA, 64, 0, 0, 0);
    push_frame(special_first + 2, FRAME_DATA, 64, 1, 0, 0);
    push_frame(special_first + 2, FRAME_GARBAGE, 40, 0, 0, 0);
    ingress_budget[special_first + 2] = 13;

    // garbage only
    push_frame(special_first + 3, FRAME_GARBAGE, 200, 0, 0, 0);
    ingress_budget[special_first + 3] = 12;

    set_ingress_random(0, special_first + 3, 90, 6);
    set_calendar_round_robin(0, special_first);

    for (int round = 0; round < 8; round++) begin
      wait_cycles(700);
      push_frame(3, FRAME_DATA, 64 + round, 1, 0, 0);
      push_frame(4, FRAME_DATA, 70 + round, 0, 1, 0);
      push_frame(5, FRAME_DATA, 80 + round, 0, 0, 1);
      push_frame(6, FRAME_IDLE, 0, 0, 0, 0);
      push_frame(6, FRAME_DATA, 64, round[0], 0, 0);
      if (round == 3) begin

        // states held while no word arrives
        ingress_mode = PATTERN_OFF;
        wait_cycles(60);
        check_sync_states();
        ingress_mode = PATTERN_RANDOM;
      end
    end

    finish_traffic(1000);
    check_counters(1);
    for (int i = 0; i < 16; i++) begin
      if (model.offset_hits[i] == 0) begin
        fail($sformatf("no header was accepted at byte offset %0d", i - 3));
      end
    end
  endtask

  task automatic test_lengths();
    int rows[8];
    int base;
    int limit;
    rows = '{13, 13, 2, 1, 4, 8, 10, 12};

    // regions change only with the queue empty and no active tributary mapped to it
    base = 0;
    for (int c = 0; c < 8; c++) begin
      reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'(c));
      reg_write(ADDRESS_REGION + 12'(4 * c), {16'h0, 8'(base + rows[c] - 1), 8'(base)});
      base += rows[c];
    end
    for (int c = 0; c < 8; c++) begin
      reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'h100 | 32'(c));
      reg_expect(ADDRESS_REGION + 12'(4 * c), {16'h0, 8'(model.region_last[c]), 8'(model.region_base[c])}, "REGION");
    end

    for (int c = 0; c < 8; c++) begin
      limit = model.packet_limit(c);
      $display("client %0d: %0d rows, packets up to %0d bytes", c, rows[c], limit);
      start_stream(c, 64, limit, 1, 1);
      model.length_list[c] = '{64, 65, 79, 80, 81, limit, 63, limit + 1, 0, 1};
      for (int i = 0; i < 3; i++) begin
        model.length_list[c].push_back(model.random.range(64, limit));
      end
      model.length_list[c].push_back(limit - 1);
      model.length_list[c].push_back(limit);
      if (rows[c] >= 13) begin
        model.length_list[c].push_back(1536);
        model.length_list[c].push_back(1600);
        model.length_list[c].push_back(2100);
      end
      model.length_list[c].push_back(64);
    end

    // the long regions get more of both directions
    ingress_sequence = '{0, 1, 2, 0, 1, 3, 0, 1, 4, 0, 1, 5, 6, 7, 6, 7};
    ingress_position = 0;
    ingress_mode = PATTERN_SEQUENCE;
    calendar_sequence = ingress_sequence;
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;

    // the length lists run out first
    while (1) begin
      bit left;
      wait_cycles(100);
      left = 0;
      for (int c = 0; c < 8; c++) begin
        if (model.length_list[c].size() > 0) begin
          left = 1;
        end
      end
      if (!left || cycle > 30000) begin
        break;
      end
    end
    finish_traffic(3000);
    check_counters(0);

    lengths_backlog(8, CLIENTS - 1);
    check_counters(0);

    // the drain starts from the regions set by reset
    restart_line();
    lengths_drain();
    lengths_drain_alone();
  endtask

  // Backlogs longer than the length queue wait behind silent tributaries. Packets fill the slots and the length queue,
  // and the rest take their lengths from their length words once the tributary is requested. The second round requests
  // one tributary at a time in every cycle, so that a client's length reads follow one another.
  task automatic lengths_backlog(int first, int last);
    int counts[2];
    int delivered[CLIENTS];
    int start;
    bit waiting;
    counts = '{11, 17};
    calendar_mode = PATTERN_OFF;
    foreach (counts[k]) begin
      ingress_sequence.delete();
      for (int c = first; c <= last; c++) begin
        delivered[c] = model.delivered_packets[c];
        push_idles(c, 4);
        for (int i = 0; i < counts[k]; i++) begin
          push_frame(c, FRAME_DATA, k == 0 ? 64 + 16 * ((i + c) % 3) : 64, 0, 0, 0);
        end
        push_idles(c, 4);
        ingress_budget[c] = scripted_words(c);
        ingress_sequence.push_back(c);
      end
      ingress_position = 0;
      ingress_mode = PATTERN_SEQUENCE;
      wait_cycles(100 * (last - first + 1) + 400);
      start = int'(cycle);
      if (k == 0) begin
        set_calendar_round_robin(first, last);
        waiting = 1;
        while (waiting && cycle - start < 4000) begin
          wait_cycles(16);
          waiting = 0;
          for (int c = first; c <= last; c++) begin
            if (model.undelivered(c) > 0) begin
              waiting = 1;
            end
          end
        end
      end else begin
        for (int c = first; c <= last; c++) begin
          set_calendar_round_robin(c, c);
          while (model.undelivered(c) > 0 && cycle - start < 1000 * (c - first + 1)) begin
            wait_cycles(8);
          end
          wait_cycles(EGRESS_LATENCY + 40);
        end
      end
      wait_cycles(EGRESS_LATENCY + 40);
      calendar_mode = PATTERN_OFF;
      ingress_mode = PATTERN_OFF;
      for (int c = first; c <= last; c++) begin
        ingress_budget[c] = -1;
        if (model.delivered_packets[c] - delivered[c] != counts[k]) begin
          fail($sformatf("client %0d delivered %0d of a backlog of %0d packets held behind its silent tributary", c,
            model.delivered_packets[c] - delivered[c], counts[k]));
        end
      end
      $display("clients %0d to %0d: backlogs of %0d packets delivered from line cycle %0d", first, last, counts[k], start);
    end
  endtask

  task automatic test_drops();
    int slow;
    slow = 7;
    for (int t = 0; t < CLIENTS; t++) begin
      start_stream(t, 64, 64, 0, 0);
    end
    model.drops_possible[slow] = 1;

    // the slow tributary is asked for once in eight rounds
    calendar_sequence.delete();
    for (int round = 0; round < 8; round++) begin
      for (int t = 0; t < CLIENTS; t++) begin
        calendar_sequence.push_back(t == slow && round != 0 ? -1 : t);
      end
    end
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
    set_ingress_round_robin(0, CLIENTS - 1);
    wait_cycles(5000);

    for (int t = 0; t < CLIENTS; t++) begin
      model.generate_data[t] = 0;
    end
    calendar_sequence.delete();
    for (int t = 0; t < CLIENTS; t++) begin
      calendar_sequence.push_back(t);
      calendar_sequence.push_back(slow);
    end
    finish_traffic(1500);
    check_counters(1);
    if (drops_read[slow] == 0) begin
      fail($sformatf("client %0d behind the slow tributary dropped nothing", slow));
    end
    $display("client %0d: %0d delivered, %0d dropped", slow, model.delivered_packets[slow], drops_read[slow]);
    drops_back_to_back();
    restart_bench(3);
    drops_write_room();
    // seeds whose traffic refused a packet at a word while reads of requested tributaries held its bank
    foreach (ROOM_SEEDS[i]) begin
      restart_bench(ROOM_SEEDS[i]);
      drops_write_room();
    end
  endtask

  // Ordinary traffic that fits its queues: data frames of 64 to 200 bytes with about a third of the frames idle on
  // every tributary, paced to the queue's room, and a calendar that requests a random tributary in every line cycle.
  // The ingress takes a random tributary in half the line cycles for 12,000 cycles, and then the tributaries in turn,
  // one word a line cycle. No queue should refuse a packet here, but with the tributaries in turn the words of a few
  // neighbouring clients meet in one bank while the requested rings' reads hold it, and at seeds 1295 and 1435 (the
  // room run) a write queue still fills and refuses a packet at a word.
  task automatic drops_write_room();
    for (int t = 0; t < CLIENTS; t++) begin
      start_stream(t, 64, 200, 1, 1);
    end
    set_ingress_random(0, CLIENTS - 1, 50, 1);
    set_calendar_random(0, CLIENTS - 1, 100, 1);
    wait_cycles(12000);
    set_ingress_round_robin(0, CLIENTS - 1);
    wait_cycles(6000);
    finish_traffic(1500);
    check_counters(1);
    $display("write room: %0d packets queued", model.packets_enqueued);
  endtask

  // Every client kept backlogged by data frames of 64 bytes up to a bound of its own, or of one fixed length, paced to
  // the queue's room. In every line cycle the ingress takes a random tributary, or none where that tributary's client
  // holds eight packets. The calendar waits until the queues are full, and then requests a random tributary in most
  // line cycles, or a few tributaries in turn. No queue refuses a packet here.
  task automatic drops_backlog_room(int fixed_length, int calendar_tribs, int cycles);
    for (int t = 0; t < CLIENTS; t++) begin
      if (fixed_length > 0) begin
        start_stream(t, fixed_length, fixed_length, 0, 1);
      end else begin
        start_stream(t, 64, 64 + model.random.below(400), 0, 1);
      end
    end
    calendar_mode = PATTERN_OFF;
    for (int i = 0; i < cycles; i++) begin
      int t;
      if (i == 2000) begin
        if (calendar_tribs > 0) begin
          set_calendar_round_robin(0, calendar_tribs - 1);
        end else begin
          set_calendar_random(0, CLIENTS - 1, 90, 1);
        end
      end
      t = model.random.below(CLIENTS);
      ingress_sequence = '{model.undelivered(t) < 8 ? t : -1};
      ingress_position = 0;
      ingress_mode = PATTERN_SEQUENCE;
      wait_cycles(1);
    end
    set_calendar_round_robin(0, CLIENTS - 1);
    set_ingress_round_robin(0, CLIENTS - 1);
    finish_traffic(1500);
    check_counters(1);
    $display("backlog room: %0d packets queued", model.packets_enqueued);
  endtask

  // Refusals of one client in both line cycles of a queue cycle. Every word
  // first holds one frame of an 8-byte packet, and then short packets
  // alternate with 64-byte packets that a queue of one row has no room for.
  task automatic drops_back_to_back();
    logic [31:0] value;
    int client;
    int start;
    client = 8;
    restart_line();
    push_idles(client, 4);
    for (int i = 0; i < 2000; i++) begin
      push_frame(client, FRAME_DATA, 8, 0, 0, 0);
    end
    push_idles(client, 4);
    send_scripted(client);
    start = int'(cycle);
    while (model.data_pending(client) && cycle - start < 4000) begin
      wait_cycles(16);
    end
    wait_cycles(40);
    reg_read(ADDRESS_DROPS + 12'(4 * client), value);
    $display("client %0d: %0d of %0d short packets counted in DROPS", client, drops_read[client], model.predicted_drops[client]);
    if (drops_read[client] != model.predicted_drops[client]) begin
      fail($sformatf("DROPS %0d counts %0d of %0d refused short packets sent one a line cycle", client, drops_read[client],
        model.predicted_drops[client]));
    end

    set_region(client, 256 / CLIENTS * client, 256 / CLIENTS * client);
    model.drops_possible[client] = 1;
    push_idles(client, 4);
    for (int i = 0; i < 500; i++) begin
      push_frame(client, FRAME_DATA, 8, 0, 0, 0);
      push_frame(client, FRAME_DATA, 64, 0, 0, 0);
    end
    push_idles(client, 4);
    send_scripted(client);
    start = int'(cycle);
    while (model.data_pending(client) && cycle - start < 4000) begin
      wait_cycles(16);
    end
    wait_cycles(40);
    set_calendar_round_robin(client, client);
    finish_traffic(1000);
    check_counters(0);
    $display("client %0d: %0d packets delivered, %0d counted in DROPS", client, model.delivered_packets[client], drops_read[client]);
  endtask

  task automatic test_single();
    start_stream(0, 64, 64, 0, 0);
    ingress_sequence = '{0, 0, 0, -1};
    ingress_position = 0;
    ingress_mode = PATTERN_SEQUENCE;
    calendar_sequence.delete();
    for (int t = 1; t < CLIENTS; t++) begin
      calendar_sequence.push_back(0);
      calendar_sequence.push_back(0);
      calendar_sequence.push_back(0);
      calendar_sequence.push_back(t);
    end
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
    wait_cycles(1500);
    model.window_open = 1;
    wait_cycles(3000);
    model.window_open = 0;
    $display("tributary 0: %0d idle frames and %0d packets in the window", model.window_idle_frames[0], model.window_packets[0]);
    if (model.window_idle_frames[0] != 0) begin
      fail($sformatf("tributary 0 sent %0d idle frames in steady state", model.window_idle_frames[0]));
    end
    finish_traffic(1000);
    check_counters(0);
    single_line_rate();
  endtask

  // Tributary 7 alone at the line rate both ways: 64-byte frames back to back on ingress and a request in every line
  // cycle. The egress has no idle frame to spare, so a frame start that it misses leaves a packet for the queue to hold,
  // and the queue overflows once enough of them have added up.
  task automatic single_line_rate();
    int trib;
    int delivered;
    trib = 7;
    restart_line();
    delivered = model.delivered_packets[trib];
    start_stream(trib, 64, 64, 0, 0);
    set_ingress_round_robin(trib, trib);
    set_calendar_round_robin(trib, trib);
    wait_cycles(40000);
    finish_traffic(1000);
    check_counters(0);
    delivered = model.delivered_packets[trib] - delivered;
    $display("tributary %0d at the line rate: %0d packets delivered, %0d dropped", trib, delivered, drops_read[trib]);
    if (drops_read[trib] != 0) begin
      fail($sformatf("client %0d alone at the line rate of its tributary dropped %0d of %0d packets", trib, drops_read[trib],
        delivered + drops_read[trib]));
    end
  endtask

  // A backlog of client 0 builds up past its slots and length queue while tributary 0 is not requested, and then drains.
  // A 64-byte packet takes 4.5 words on the line, so the packets behind the first ten must leave at one every 4.5 line
  // cycles with tributary 0 requested in every cycle, and at one every 6 with it requested in three cycles of four.
  task automatic lengths_drain();

    // clients 1 to 4 carry nothing and move to single rows, so that client 0 has 60
    for (int c = 1; c <= 4; c++) begin
      set_region(c, 239 + c, 239 + c);
    end
    set_region(0, 0, 59);

    drain_backlog('{0, 0, 0, -1}, 6.0, "backlog_drain_cycles_per_packet_three_quarters");
    drain_backlog('{0}, 4.5, "backlog_drain_cycles_per_packet");
    finish_traffic(1000);
    check_counters(0);
  endtask

  task automatic drain_backlog(int requests[$], real bar, string figure);
    int backlog;
    int skipped;
    int delivered;
    longint first_cycle;
    longint last_cycle;
    real cycles_per_packet;
    backlog = 64;
    skipped = 10;

    calendar_mode = PATTERN_OFF;
    push_idles(0, 4);
    for (int i = 0; i < backlog; i++) begin
      push_frame(0, FRAME_DATA, 64, 0, 0, 0);
    end
    push_idles(0, 4);
    send_scripted(0);
    wait_cycles(5 * backlog + 400);
    ingress_mode = PATTERN_OFF;
    if (model.undelivered(0) != backlog) begin
      fail($sformatf("client 0 holds %0d packets before the drain, expected %0d", model.undelivered(0), backlog));
    end

    delivered = model.delivered_packets[0];
    calendar_sequence = requests;
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
    while (model.delivered_packets[0] - delivered < skipped && model.undelivered(0) > 0 && cycle < 100000) begin
      wait_cycles(1);
    end
    first_cycle = cycle;
    while (model.undelivered(0) > 0 && cycle - first_cycle < 20 * backlog) begin
      wait_cycles(1);
    end
    last_cycle = cycle;
    wait_cycles(EGRESS_LATENCY + 40);
    calendar_mode = PATTERN_OFF;
    ingress_budget[0] = -1;

    if (model.delivered_packets[0] - delivered != backlog) begin
      fail($sformatf("client 0 delivered %0d of its backlog of %0d packets", model.delivered_packets[0] - delivered, backlog));
    end
    cycles_per_packet = real'(last_cycle - first_cycle) / real'(backlog - skipped);
    $display("client 0: packets %0d to %0d of its backlog left in line cycles %0d to %0d", skipped + 1, backlog, first_cycle, last_cycle);
    $display("FIGURE %s %0.3f", figure, cycles_per_packet);

    // one line cycle of slack for where the window's ends fall within a frame
    if (real'(last_cycle - first_cycle) > bar * real'(backlog - skipped) + 1.0) begin
      fail($sformatf("backlog drained at one packet every %0.3f line cycles, slower than the %0.1f that the requests carry", cycles_per_packet, bar));
    end
  endtask

  // One client alone with nearly every row: its tributary takes 40 frames back to back while it is not requested, and
  // is then requested in every line cycle. From the eleventh frame start to the fortieth the frames must follow one
  // another with no idle frame between them, 72 bytes apart, which is 4.5 line cycles a frame. The three queues start in
  // the same read channel, and each backlog starts its requests in another of the four line cycles of a scheduler cycle,
  // since the turn of the slots depends on both.
  task automatic lengths_drain_alone();
    int clients[3];
    int next_base;
    int rows;
    clients = '{3, 7, 19};
    foreach (clients[k]) begin
      restart_line();
      next_base = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        rows = c == clients[k] ? 256 - 2 * (CLIENTS - 1) : 2;
        set_region(c, next_base, next_base + rows - 1);
        next_base += rows;
      end
      for (int phase = 0; phase < 4; phase++) begin
        drain_alone(clients[k], phase);
      end
      finish_traffic(1000);
      check_counters(0);
    end
  endtask

  task automatic drain_alone(int client, int phase);
    int backlog;
    int skipped;
    int first_frame;
    longint start;
    longint span;
    real interval;
    backlog = 40;
    skipped = 10;

    push_idles(client, 4);
    for (int i = 0; i < backlog; i++) begin
      push_frame(client, FRAME_DATA, 64, 0, 0, 0);
    end
    push_idles(client, 4);
    send_scripted(client);
    wait_cycles(5 * backlog + 400);
    ingress_mode = PATTERN_OFF;
    if (model.undelivered(client) != backlog) begin
      fail($sformatf("client %0d holds %0d packets before its drain, expected %0d", client, model.undelivered(client), backlog));
    end

    // requests from the given line cycle of the four in a scheduler cycle, counted from the end of the line reset
    while ((cycle - line_release_cycle) % 4 != phase) begin
      wait_cycles(1);
    end
    first_frame = model.frame_starts[client].size();
    start = cycle;
    set_calendar_round_robin(client, client);
    while (model.undelivered(client) > 0 && cycle - start < 20 * backlog) begin
      wait_cycles(8);
    end
    wait_cycles(EGRESS_LATENCY + 40);
    calendar_mode = PATTERN_OFF;

    if (model.frame_starts[client].size() - first_frame < backlog) begin
      fail($sformatf("client %0d started %0d of the %0d frames of its backlog", client, model.frame_starts[client].size() - first_frame,
        backlog));
      return;
    end
    span = model.frame_starts[client][first_frame + backlog - 1] - model.frame_starts[client][first_frame + skipped];
    interval = real'(span) / 16.0 / real'(backlog - skipped - 1);
    $display("client %0d alone, requests from phase %0d: frames %0d to %0d of its backlog started %0.3f line cycles apart", client, phase,
      skipped + 1, backlog, interval);
    if (span > 72 * (backlog - skipped - 1)) begin
      fail($sformatf("client %0d alone, requests from phase %0d: frames %0d to %0d of its backlog started %0.3f line cycles apart, %s",
        client, phase, skipped + 1, backlog, interval, "expected 4.5 or less"));
    end
  endtask

  // the drains and the line rate of one client alone, for a bench built with another CLIENTS value
  task automatic test_alone();
    lengths_drain_alone();
    single_line_rate();
    // seed 31 underran a ring at 32 clients before the mend
    restart_bench(31);
    switch_calendar();
    restart_bench(4);
    drops_write_room();
    restart_bench(5);
    drops_backlog_room(0, 0, 10000);
  endtask

  task automatic test_wfq();
    int clients[5];
    int weights[5];
    int share_weight;
    int returning;
    int idle_client;
    int first;
    int count;
    int total;
    real limit;
    real cost_i;
    real cost_j;
    real deviation;
    clients = '{1, 2, 3, 4, 6};
    weights = '{1, 2, 4, 8, 4};
    returning = 6;
    idle_client = 5;

    for (int i = 0; i < 5; i++) begin
      reg_write(ADDRESS_WEIGHT + 12'(4 * clients[i]), 32'(weights[i]));
      reg_write(ADDRESS_EGRESS_MAP + 12'(4 * clients[i]), 32'h0);
    end
    reg_write(ADDRESS_WEIGHT + 12'(4 * idle_client), 32'h0);
    reg_write(ADDRESS_EGRESS_MAP + 12'(4 * idle_client), 32'h0);
    for (int c = 1; c <= 6; c++) begin
      start_stream(c, 64, 64, 0, 0);
      model.drops_possible[c] = 1;
    end
    model.no_drain[idle_client] = 1;

    // tributary 0 every third cycle, so that every client stays backlogged
    calendar_sequence.delete();
    for (int t = 7; t < CLIENTS; t++) begin
      calendar_sequence.push_back(0);
      calendar_sequence.push_back(t);
      calendar_sequence.push_back(t);
    end
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
    set_ingress_round_robin(1, 6);
    wait_cycles(1500);

    model.window_open = 1;
    wait_cycles(4000);
    model.window_open = 0;

    // normalized service of two backlogged clients differs by at most one packet of each under self-clocked fair queueing,
    // and two more because output is measured behind the two next-packet slots
    for (int i = 0; i < 5; i++) begin
      $display("client %0d weight %0d: %0d packets, %0d bytes in the window", clients[i], weights[i], model.window_packets[clients[i]],
        model.window_packet_bytes[clients[i]]);
    end
    for (int i = 0; i < 5; i++) begin
      for (int j = i + 1; j < 5; j++) begin
        cost_i = real'(4096 / weights[i]);
        cost_j = real'(4096 / weights[j]);
        deviation = real'(model.window_packet_bytes[clients[i]]) * cost_i - real'(model.window_packet_bytes[clients[j]]) * cost_j;
        limit = 3.0 * 64.0 * (cost_i + cost_j);
        if (deviation > limit || deviation < -limit) begin
          fail($sformatf("clients %0d and %0d: normalized service differs by %0.0f, limit %0.0f", clients[i], clients[j], deviation, limit));
        end
      end
    end
    if (model.delivered_packets[idle_client] != 0) begin
      fail($sformatf("client %0d with weight 0 sent %0d packets", idle_client, model.delivered_packets[idle_client]));
    end

    // the returning client idles until its queue is empty, then competes again
    set_ingress_round_robin(1, 5);
    wait_cycles(2500);
    model.log_client.delete();
    model.logging = 1;
    set_ingress_round_robin(1, 6);
    wait_cycles(2000);
    model.logging = 0;
    first = -1;
    for (int k = 0; k < model.log_client.size(); k++) begin
      if (model.log_client[k] == returning) begin
        first = k;
        break;
      end
    end
    share_weight = 0;
    for (int i = 0; i < 5; i++) begin
      share_weight += weights[i];
    end
    if (first < 0) begin
      fail($sformatf("client %0d sent nothing after it returned", returning));
    end else begin
      count = 0;
      total = 0;
      for (int k = first; k < model.log_client.size() && total < 60; k++) begin
        if (model.log_trib[k] == 0) begin
          total++;
          if (model.log_client[k] == returning) begin
            count++;
          end
        end
      end
      limit = real'(total) * 4.0 / real'(share_weight) + 4.0;
      $display("client %0d after its return: %0d of the next %0d packets, limit %0.1f", returning, count, total, limit);
      if (real'(count) > limit) begin
        fail($sformatf("client %0d took %0d of %0d packets after it returned, limit %0.1f", returning, count, total, limit));
      end
    end

    calendar_sequence = '{0};
    calendar_position = 0;
    finish_traffic(1500);
    check_counters(0);
    if (drops_read[idle_client] == 0) begin
      fail($sformatf("client %0d with weight 0 dropped nothing", idle_client));
    end

    wfq_small_costs();
    round_robin_order();
  endtask

  // Two tributaries ask for a grant at one scheduler decision after tributary 17 was granted, each with one 64-byte
  // packet whose words arrive in turn, and the calendar alternates between them. The round-robin order takes the first
  // tributary after 17 first (specification, Scheduler), so its frame starts and ends first: 18 before 19, where its
  // words also arrive first, and 19 before 2, where 2's words arrive first and 19 is the only asking tributary after 17.
  // Each pair runs twice, the second time one line cycle later, so that one of the trials puts both last words in one
  // queue cycle.
  task automatic round_robin_order();
    int pairs[2][2];
    int expected[2];
    // in the order of their ingress words, and the index of the one that must leave first
    pairs = '{'{18, 19}, '{2, 19}};
    expected = '{0, 1};
    for (int trial = 0; trial < 4; trial++) begin
      longint first[2];
      int base[2];
      int trib[2];
      int early;
      int late;
      longint start;
      trib[0] = pairs[trial / 2][0];
      trib[1] = pairs[trial / 2][1];
      early = expected[trial / 2];
      late = 1 - early;
      restart_line();
      push_idles(17, 4);
      push_frame(17, FRAME_DATA, 64, 0, 0, 0);
      ingress_budget[17] = scripted_words(17);
      ingress_sequence = '{17};
      ingress_position = 0;
      ingress_mode = PATTERN_SEQUENCE;
      wait_cycles(scripted_words(17) + 40 + trial % 2);
      for (int k = 0; k < 2; k++) begin
        push_idles(trib[k], 4);
        push_frame(trib[k], FRAME_DATA, 64, 0, 0, 0);
        ingress_budget[trib[k]] = scripted_words(trib[k]);
        base[k] = model.delivered_packets[trib[k]];
        first[k] = -1;
      end
      ingress_sequence = '{trib[0], trib[1]};
      ingress_position = 0;
      ingress_mode = PATTERN_SEQUENCE;
      set_calendar_round_robin(0, -1);
      calendar_sequence = '{trib[0], trib[1]};
      start = cycle;
      while (cycle - start < 400 && (first[0] < 0 || first[1] < 0)) begin
        wait_cycles(1);
        for (int k = 0; k < 2; k++) begin
          if (first[k] < 0 && model.delivered_packets[trib[k]] != base[k]) begin
            first[k] = cycle;
          end
        end
      end
      $display("round robin, trial %0d: the packets of tributaries %0d and %0d left at line cycles %0d and %0d", trial, trib[0],
        trib[1], first[0], first[1]);
      if (first[0] < 0 || first[1] < 0 || first[early] > first[late]) begin
        fail($sformatf("round robin, trial %0d: tributary %0d's packet left at line cycle %0d and tributary %0d's at %0d, expected %0d first",
          trial, trib[0], first[0], trib[1], first[1], trib[early]));
      end
      set_calendar_round_robin(0, CLIENTS - 1);
      finish_traffic(500);
      check_counters(0);
    end
  endtask

  // Three tributaries, each requested every fifth cycle, with paced and backlogged clients. Costs of 16, 20, 32 and 64 make
  // a cost error of 16 visible, tributary 2 mixes three weights, tributary 18 carries two equal clients whose tags tie,
  // and tributary 17 carries long packets of two clients.
  task automatic wfq_small_costs();
    int clients[7];
    int weights[7];
    int tribs[7];
    int longest[7];
    int group_tribs[3];
    int previous;
    int repeats;
    int served;
    real cost_i;
    real cost_j;
    real deviation;
    real limit;
    clients = '{18, 19, 2, 12, 13, 14, 17};
    weights = '{255, 255, 64, 128, 200, 1, 1};
    tribs = '{18, 18, 2, 2, 2, 17, 17};
    longest = '{64, 64, 64, 64, 64, 400, 400};
    group_tribs = '{2, 17, 18};

    // smaller regions keep the short-packet backlogs near the length queue
    for (int i = 0; i < 7; i++) begin
      if (longest[i] == 64) begin
        set_region(clients[i], 256 / CLIENTS * clients[i], 256 / CLIENTS * clients[i] + 7);
      end
      reg_write(ADDRESS_WEIGHT + 12'(4 * clients[i]), 32'(weights[i]));
      reg_write(ADDRESS_EGRESS_MAP + 12'(4 * clients[i]), 32'(tribs[i]));
      start_stream(clients[i], longest[i] == 64 ? 64 : 250, longest[i], 0, 1);
    end
    ingress_sequence.delete();
    foreach (clients[i]) begin
      ingress_sequence.push_back(clients[i]);
    end
    ingress_position = 0;
    ingress_mode = PATTERN_SEQUENCE;
    calendar_sequence = '{2, 17, 18, -1, -1};
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
    wait_cycles(1500);

    for (int t = 0; t < CLIENTS; t++) begin
      model.window_idle_frames[t] = 0;
    end
    for (int i = 0; i < 7; i++) begin
      model.window_packets[clients[i]] = 0;
      model.window_packet_bytes[clients[i]] = 0;
    end
    model.log_client.delete();
    model.log_trib.delete();
    model.log_record.delete();
    model.window_open = 1;
    model.logging = 1;
    wait_cycles(4000);
    model.window_open = 0;
    model.logging = 0;

    // backlogged tributaries send no idle frames
    foreach (group_tribs[g]) begin
      $display("tributary %0d: %0d idle frames in the window", group_tribs[g], model.window_idle_frames[group_tribs[g]]);
      if (model.window_idle_frames[group_tribs[g]] != 0) begin
        fail($sformatf("tributary %0d with backlogged clients sent %0d idle frames", group_tribs[g], model.window_idle_frames[group_tribs[g]]));
      end
    end

    // normalized service of two clients on one tributary, as in the first window
    for (int i = 0; i < 7; i++) begin
      $display("client %0d weight %0d on tributary %0d: %0d packets, %0d bytes in the window", clients[i], weights[i], tribs[i],
        model.window_packets[clients[i]], model.window_packet_bytes[clients[i]]);
    end
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 7; j++) begin
        if (tribs[i] != tribs[j]) begin
          continue;
        end
        cost_i = real'(4096 / weights[i]);
        cost_j = real'(4096 / weights[j]);
        deviation = real'(model.window_packet_bytes[clients[i]]) * cost_i - real'(model.window_packet_bytes[clients[j]]) * cost_j;
        limit = 3.0 * real'(longest[i]) * (cost_i + cost_j);
        if (deviation > limit || deviation < -limit) begin
          fail($sformatf("clients %0d and %0d: normalized service differs by %0.0f, limit %0.0f", clients[i], clients[j], deviation, limit));
        end
      end
    end

    // Equal tags tie, and the lower client goes first. Each tag of a backlogged client is its last granted tag plus one
    // packet's cost, so two equal clients alternate.
    previous = -1;
    repeats = 0;
    served = 0;
    foreach (model.log_client[k]) begin
      if (model.log_trib[k] != 18) begin
        continue;
      end
      if (model.log_client[k] == previous) begin
        repeats++;
      end
      previous = model.log_client[k];
      served++;
    end
    $display("tributary 18: %0d packets, %0d of them after one of the same client", served, repeats);
    if (repeats > 2) begin
      fail($sformatf("tributary 18 served clients 18 and 19, equal and backlogged, out of turn %0d times in %0d packets", repeats, served));
    end

    finish_traffic(1500);
    check_counters(0);
  endtask

  // the window opens before the write, since a type header sent earlier can be checked after it
  task automatic change_ingress_map(int t, int client, bit active);
    model.begin_ingress_change(t, client, active);
    wait_cycles(48);
    reg_write(ADDRESS_INGRESS_MAP + 12'(4 * t), (active ? 32'h100 : 32'h0) | 32'(client));
  endtask

  task automatic swap_ingress_maps(int first, int second);
    int first_client;
    first_client = model.ingress_client[first];
    model.begin_ingress_change(first, model.ingress_client[second], 1);
    model.begin_ingress_change(second, first_client, 1);
    wait_cycles(48);
    reg_write(ADDRESS_INGRESS_MAP + 12'(4 * first), 32'h100 | 32'(model.ingress_client[first]));
    reg_write(ADDRESS_INGRESS_MAP + 12'(4 * second), 32'h100 | 32'(model.ingress_client[second]));
    wait_cycles(400);
    model.end_ingress_change(first);
    model.end_ingress_change(second);
  endtask

  task automatic change_egress_map(int c, int trib);
    model.begin_egress_change(c, trib);
    reg_write(ADDRESS_EGRESS_MAP + 12'(4 * c), 32'(trib));
  endtask

  task automatic test_remap();
    for (int t = 0; t < 8; t++) begin
      start_stream(t, 64, 128, 3, 1);
    end
    set_ingress_random(0, 7, 50, 3);
    set_calendar_round_robin(0, 15);
    wait_cycles(1000);

    change_egress_map(2, 9);
    wait_cycles(800);
    change_egress_map(3, 4);
    wait_cycles(800);

    // a swap maps two tributaries to one client between the two writes
    swap_ingress_maps(5, 6);
    wait_cycles(800);

    change_ingress_map(7, 7, 0);
    wait_cycles(400);
    model.end_ingress_change(7);
    wait_cycles(400);
    change_ingress_map(7, 7, 1);
    wait_cycles(400);
    model.end_ingress_change(7);

    change_egress_map(2, 2);
    change_egress_map(3, 3);
    swap_ingress_maps(5, 6);
    wait_cycles(800);

    finish_traffic(1500);
    check_counters(0);

    remap_silent_tributary(0, 9);
    check_counters(0);
  endtask

  // A client on its own ingress and egress tributary is remapped while six of its granted packets wait in the slots and
  // head registers of its old tributary, which the calendar leaves out. Their 24 data words do not fit in the ring of 12,
  // so the last of them is not fetched and the client must not be granted on its new tributary until the old one is
  // requested again.
  task automatic remap_silent_tributary(int client, int new_trib);
    int delivered;
    int first;
    calendar_sequence = '{new_trib, -1};
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
    first = model.records.size();
    push_idles(client, 4);
    for (int i = 0; i < 10; i++) begin
      push_frame(client, FRAME_DATA, 64, 0, 0, 0);
    end
    push_idles(client, 4);
    send_scripted(client);
    wait_cycles(400);
    if (model.records.size() - first != 10) begin
      fail($sformatf("the model queued %0d packets of client %0d, expected 10", model.records.size() - first, client));
    end
    delivered = model.delivered_packets[client];

    change_egress_map(client, new_trib);
    wait_cycles(400);
    if (model.delivered_packets[client] != delivered) begin
      fail($sformatf("client %0d sent %0d packets after its remap while its old tributary %0d, holding six of its granted packets, was silent",
        client, model.delivered_packets[client] - delivered, client));
    end

    calendar_sequence = '{new_trib, client, new_trib, -1};
    calendar_position = 0;
    first = int'(cycle);
    while (model.undelivered(client) > 0 && cycle - first < 2000) begin
      wait_cycles(16);
    end
    wait_cycles(EGRESS_LATENCY + 40);
    if (model.delivered_packets[client] - delivered != 10) begin
      fail($sformatf("client %0d delivered %0d of its 10 packets after the remap to tributary %0d", client, model.delivered_packets[client] - delivered,
        new_trib));
    end
    calendar_mode = PATTERN_OFF;
    ingress_mode = PATTERN_OFF;
  endtask

  // Seeds 2, 3 and 5 follow the run's own seed. With each of them the busy
  // tributary's ring is two thirds full when the back-to-back phase begins.
  // The seeds after them underran an egress ring in probes of seeds 1 to 96
  // while the read channels served fetches in arrival order.
  task automatic test_calendar();
    int more[$];
    more = '{2, 3, 5, 9, 31, 33, 48, 53, 54, 55, 57, 59, 60, 61, 62, 66, 74, 84, 87, 89, 94, 95};
    calendar_phases();
    foreach (more[i]) begin
      if (more[i] != seed) begin
        restart_bench(more[i]);
        calendar_phases();
      end
    end
    calendar_write_seeds();
    // seed 5 underran tributary 13 at 20 clients before the mend
    restart_bench(5);
    switch_calendar();
    switch_short_frames();
  endtask

  // The calendar of switch_calendar with packets of 64 to 259 bytes and up to one idle frame after each. At seeds 7
  // and 19 at 20 clients, a frame started on a ring whose next words waited on fetches made before the tributary's
  // requests began, which its read channel served behind urgent reads and bank writes, and the encapsulator underran
  // inside the frame (tributaries 12 and 15).
  task automatic switch_short_frames();
    int seeds[$];
    seeds = '{7, 19};
    foreach (seeds[i]) begin
      restart_bench(seeds[i]);
      switch_calendar(259, 1, 1);
    end
  endtask

  // Seeds 230, 314, 345 and 376 of 193 to 384, where a refill of the
  // tributary requested in every cycle waited for writes while a bank write
  // queue of three or more words held its bank.
  task automatic calendar_write_seeds();
    int seeds[$];
    seeds = '{230, 314, 345, 376};
    foreach (seeds[i]) begin
      if (seeds[i] != seed) begin
        restart_bench(seeds[i]);
        calendar_phases();
      end
    end
  endtask

  // One tributary alone in the calendar at a time, with every client's queue kept at up to 8 packets of 64 to 600
  // bytes by ingress of up to one word a line cycle on random tributaries: first a calendar that moves to another
  // tributary after 1 to 60 line cycles, then tributary 7 alone in every line cycle. After a change of tributary the
  // fetches of the ring whose requests had ended took every fetch lane ahead of the refills of the newly requested ring,
  // and a refill of a ring requested alone waited a queue cycle for a bank write queue with a frame start in between;
  // both underran the requested ring inside a frame.
  task automatic switch_calendar(int length_max = 600, int idle_max = 0, int phases = 2);
    int ready[$];
    longint start;
    for (int t = 0; t < CLIENTS; t++) begin
      start_stream(t, 64, length_max, idle_max, 1);
    end
    for (int phase = 0; phase < phases; phase++) begin
      if (phase == 0) begin
        set_calendar_random(0, CLIENTS - 1, 100, 60);
      end else begin
        set_calendar_round_robin(7, 7);
      end
      start = cycle;
      while (cycle - start < 12000) begin
        ready.delete();
        for (int t = 0; t < CLIENTS; t++) begin
          if (model.undelivered(t) < 8) begin
            ready.push_back(t);
          end
        end
        ingress_sequence = '{-1};
        if (ready.size() != 0) begin
          ingress_sequence = '{ready[model.random.below(ready.size())]};
        end
        ingress_position = 0;
        ingress_mode = PATTERN_SEQUENCE;
        wait_cycles(1);
      end
      $display("switch: phase %0d ends at line cycle %0d, %0d packets queued", phase, cycle, model.packets_enqueued);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    set_calendar_round_robin(0, CLIENTS - 1);
    finish_traffic(1500);
    check_counters(1);
  endtask

  task automatic calendar_phases();
    int busy;
    for (int i = 0; i < 16; i++) begin
      model.shared_lengths.push_back(model.random.range(64, 200));
    end
    model.use_shared_lengths = 1;
    for (int t = 0; t < CLIENTS; t++) begin
      start_stream(t, 64, 200, 0, 1);
    end

    // aligned queues, every tributary in the same order
    set_ingress_round_robin(0, CLIENTS - 1);
    set_calendar_round_robin(0, CLIENTS - 1);
    wait_cycles(2000);

    // one tributary back to back once its queue is full
    busy = 5;
    calendar_sequence.delete();
    for (int t = 0; t < CLIENTS; t++) begin
      if (t != busy) begin
        calendar_sequence.push_back(t);
      end
    end
    calendar_position = 0;
    wait_cycles(1200);
    calendar_sequence = '{busy};
    calendar_position = 0;
    wait_cycles(250);

    // random orders and bursts
    model.use_shared_lengths = 0;
    set_ingress_random(0, CLIENTS - 1, 95, 6);
    set_calendar_random(0, CLIENTS - 1, 90, 8);
    wait_cycles(2500);

    set_calendar_round_robin(0, CLIENTS - 1);
    finish_traffic(1000);
    check_counters(1);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] saved;
    int response;
    int picks[8];
    picks = '{0, 1, 2, 7, 8, 15, 16, CLIENTS - 1};

    // reset values
    reg_expect(ADDRESS_ID, 32'h5352_5331, "ID");
    reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL");
    reg_expect(ADDRESS_BAD_IDS, 32'h0, "BAD_IDS");
    reg_expect(ADDRESS_SIZE, 32'(CLIENTS), "SIZE");
    for (int c = 0; c < CLIENTS; c++) begin
      reg_expect(ADDRESS_WEIGHT + 12'(4 * c), 32'h1, $sformatf("WEIGHT %0d", c));
      reg_expect(ADDRESS_REGION + 12'(4 * c), {16'h0, 8'(256 / CLIENTS * (c + 1) - 1), 8'(256 / CLIENTS * c)}, $sformatf("REGION %0d", c));
      reg_expect(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'h100 + 32'(c), $sformatf("INGRESS_MAP %0d", c));
      reg_expect(ADDRESS_EGRESS_MAP + 12'(4 * c), 32'(c), $sformatf("EGRESS_MAP %0d", c));
      reg_expect(ADDRESS_CHEC_ERRORS + 12'(4 * c), 32'h0, $sformatf("CHEC_ERRORS %0d", c));
      reg_expect(ADDRESS_THEC_ERRORS + 12'(4 * c), 32'h0, $sformatf("THEC_ERRORS %0d", c));
      reg_expect(ADDRESS_DROPS + 12'(4 * c), 32'h0, $sformatf("DROPS %0d", c));
      reg_expect(ADDRESS_SYNC_STATE + 12'(4 * c), 32'h0, $sformatf("SYNC_STATE %0d", c));
    end

    // read and write, reserved bits read 0
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFC);
    reg_expect(ADDRESS_CONTROL, 32'h0, "CONTROL");
    reg_write(ADDRESS_CONTROL, 32'hA5A5_A5A5);
    reg_expect(ADDRESS_CONTROL, 32'h1, "CONTROL");
    reg_write(ADDRESS_CONTROL, 32'h0000_0002);
    reg_expect(ADDRESS_CONTROL, 32'h2, "CONTROL");
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL");
    foreach (picks[i]) begin
      int c;
      c = picks[i];
      value = model.random.next();
      reg_write(ADDRESS_WEIGHT + 12'(4 * c), value);
      reg_expect(ADDRESS_WEIGHT + 12'(4 * c), {24'h0, value[7:0]}, $sformatf("WEIGHT %0d", c));
      reg_write(ADDRESS_WEIGHT + 12'(4 * c), 32'h1);
      value = model.random.next();
      reg_write(ADDRESS_EGRESS_MAP + 12'(4 * c), value);
      reg_expect(ADDRESS_EGRESS_MAP + 12'(4 * c), {27'h0, value[4:0]}, $sformatf("EGRESS_MAP %0d", c));
      reg_write(ADDRESS_EGRESS_MAP + 12'(4 * c), 32'(c));

      // a region is written only with no active tributary mapped to its client
      value = model.random.next();
      reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), value & ~32'h100);
      reg_expect(ADDRESS_INGRESS_MAP + 12'(4 * c), {27'h0, value[4:0]}, $sformatf("INGRESS_MAP %0d", c));
      reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'(c));
      saved = {16'h0, 8'(model.region_last[c]), 8'(model.region_base[c])};
      value = model.random.next();
      reg_write(ADDRESS_REGION + 12'(4 * c), value);
      reg_expect(ADDRESS_REGION + 12'(4 * c), {16'h0, value[15:0]}, $sformatf("REGION %0d", c));
      reg_write(ADDRESS_REGION + 12'(4 * c), saved);
      reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'h1FF & (32'h100 | value));
      reg_expect(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'h100 | {27'h0, value[4:0]}, $sformatf("INGRESS_MAP %0d", c));
      reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'h100 | 32'(c));
    end

    // read-only registers ignore writes
    reg_write(ADDRESS_ID, 32'h0);
    reg_expect(ADDRESS_ID, 32'h5352_5331, "ID");
    reg_write(ADDRESS_SIZE, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_SIZE, 32'(CLIENTS), "SIZE");
    reg_write(ADDRESS_SYNC_STATE + 12'h4, 32'h2);
    reg_expect(ADDRESS_SYNC_STATE + 12'h4, 32'h0, "SYNC_STATE 1");

    // bad sizes, misaligned and unmapped addresses
    reg_expect_error(1, ADDRESS_CONTROL, 3'd0, "byte size");
    reg_expect_error(1, ADDRESS_CONTROL + 12'h2, 3'd1, "halfword size");
    reg_expect_error(0, ADDRESS_CONTROL, 3'd1, "halfword size");
    reg_expect_error(0, ADDRESS_ID, 3'd3, "doubleword size");
    reg_expect_error(1, ADDRESS_CONTROL + 12'h1, 3'd2, "misaligned");
    reg_expect_error(0, ADDRESS_CONTROL + 12'h2, 3'd2, "misaligned");
    reg_expect_error(0, 12'h010, 3'd2, "unmapped");
    reg_expect_error(1, 12'h0FC, 3'd2, "unmapped");
    reg_expect_error(0, 12'h180, 3'd2, "unmapped");
    reg_expect_error(1, 12'h280, 3'd2, "unmapped");
    reg_expect_error(0, 12'h2FC, 3'd2, "unmapped");
    reg_expect_error(1, 12'h600, 3'd2, "unmapped");
    reg_expect_error(0, 12'hFFC, 3'd2, "unmapped");
    reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL after refused writes");
    reg_expect(ADDRESS_WEIGHT, 32'h1, "WEIGHT 0 after refused writes");
    reg_expect(ADDRESS_WEIGHT + 12'(4 * (CLIENTS - 1)), 32'h1, "last WEIGHT after refused writes");
    reg_expect(ADDRESS_REGION, {16'h0, 8'(256 / CLIENTS - 1), 8'h0}, "REGION 0 after refused writes");
    reg_expect(ADDRESS_INGRESS_MAP, 32'h100, "INGRESS_MAP 0 after refused writes");

    // counters that clear when read: a bad size read leaves them
    for (int i = 0; i < 4; i++) begin
      push_frame(3, FRAME_IDLE, 0, 0, 0, 0);
    end
    push_frame(3, FRAME_DATA, 64, 0, 0, 0);
    push_frame(3, FRAME_DATA, 64, 0, 1, 0);
    push_frame(3, FRAME_DATA, 63, 0, 0, 0);
    push_frame(3, FRAME_DATA, 64, 0, 0, 0);
    push_frame(3, FRAME_DATA, 64, 1, 0, 0);
    for (int i = 0; i < 12; i++) begin
      push_frame(3, FRAME_IDLE, 0, 0, 0, 0);
    end
    ingress_budget[3] = 30;
    set_ingress_round_robin(3, 3);
    set_calendar_round_robin(0, CLIENTS - 1);
    wait_cycles(400);
    ingress_mode = PATTERN_OFF;
    reg_expect_error(0, ADDRESS_DROPS + 12'hC, 3'd1, "halfword read of DROPS 3");
    reg_expect(ADDRESS_CHEC_ERRORS + 12'hC, 32'(model.chec_errors[3]), "CHEC_ERRORS 3");
    reg_expect(ADDRESS_CHEC_ERRORS + 12'hC, 32'h0, "CHEC_ERRORS 3 after a read");
    reg_read(ADDRESS_THEC_ERRORS + 12'hC, value);
    if (value < 32'(model.thec_errors[3]) || value > 32'(model.thec_errors[3] + model.thec_uncertain[3])) begin
      fail($sformatf("THEC_ERRORS 3 reads %0d, expected %0d to %0d", value, model.thec_errors[3], model.thec_errors[3] + model.thec_uncertain[3]));
    end
    reg_expect(ADDRESS_THEC_ERRORS + 12'hC, 32'h0, "THEC_ERRORS 3 after a read");
    reg_expect(ADDRESS_DROPS + 12'hC, 32'(model.predicted_drops[3]), "DROPS 3");
    reg_expect(ADDRESS_DROPS + 12'hC, 32'h0, "DROPS 3 after a read");
    reg_expect(ADDRESS_SYNC_STATE + 12'hC, 32'(model.rx_state[3]), "SYNC_STATE 3");

    // egress disabled: packets wait in their queue and the stream carries idle frames
    reg_write(ADDRESS_CONTROL, 32'h1);
    ingress_budget[4] = -1;
    start_stream(4, 64, 100, 0, 1);
    set_ingress_round_robin(4, 4);
    set_calendar_round_robin(0, 7);
    wait_cycles(600);
    model.generate_data[4] = 0;
    wait_cycles(200);
    ingress_mode = PATTERN_OFF;
    if (model.data_frames[4] != 0) begin
      fail($sformatf("tributary 4 sent %0d data frames with the egress disabled", model.data_frames[4]));
    end
    reg_write(ADDRESS_CONTROL, 32'h3);
    wait_cycles(1500);
    if (model.undelivered(4) != 0) begin
      fail($sformatf("client 4 still holds %0d packets after the egress was enabled", model.undelivered(4)));
    end

    // ingress disabled: words are ignored
    reg_write(ADDRESS_CONTROL, 32'h2);
    start_stream(5, 64, 100, 0, 1);
    set_ingress_round_robin(5, 5);
    wait_cycles(300);
    ingress_mode = PATTERN_OFF;
    model.generate_data[5] = 0;
    reg_write(ADDRESS_CONTROL, 32'h3);
    reg_expect(ADDRESS_SYNC_STATE + 12'h14, 32'h0, "SYNC_STATE 5 with the ingress disabled");

    // identifiers at or above CLIENTS are counted and answered with idle frames
    if (CLIENTS < 32) begin
      ingress_sequence = '{31, -1, 31, -1, 31, -1};
      ingress_position = 0;
      ingress_mode = PATTERN_SEQUENCE;
      calendar_sequence = '{31, -1, -1, 31};
      calendar_position = 0;
      calendar_mode = PATTERN_SEQUENCE;
      wait_cycles(10);
      ingress_mode = PATTERN_OFF;
      calendar_mode = PATTERN_OFF;
      wait_cycles(20);
      reg_expect(ADDRESS_BAD_IDS, 32'h0005_0005, "BAD_IDS");
      reg_expect(ADDRESS_BAD_IDS, 32'h0, "BAD_IDS after a read");
      set_calendar_round_robin(0, CLIENTS - 1);
    end

    // an access while the line domain is in reset ends with ERROR and changes nothing
    reg_write(ADDRESS_WEIGHT + 12'h8, 32'h33);
    assert_line_reset();
    wait_fabric(8);
    ahb_transfer(1, ADDRESS_CONTROL, 32'h0, 3'd2, 0, value, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("write of CONTROL in line reset ends with response %0d, expected ERROR", response));
    end
    ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd2, 0, value, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("read of ID in line reset ends with response %0d, expected ERROR", response));
    end
    wait_cycles(20);
    release_line_reset();
    wait_cycles(RELEASE_CYCLES + 20);
    reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL after a write in line reset");
    reg_expect(ADDRESS_WEIGHT + 12'h8, 32'h1, "WEIGHT 2 after a line reset");

    finish_traffic(1000);
    check_counters(0);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int response;
    int spare;
    spare = CLIENTS - 1;
    for (int c = 0; c < 4; c++) begin
      reg_write(ADDRESS_WEIGHT + 12'(4 * c), 32'h11 + 32'(c));
    end
    for (int t = 0; t < spare; t++) begin
      start_stream(t, 64, 128, 2, 1);
    end
    set_ingress_round_robin(0, spare - 1);
    set_calendar_round_robin(0, spare - 1);
    wait_cycles(1000);

    // fabric reset with a write in flight, then an access in its first cycle
    fork
      ahb_transfer(1, ADDRESS_WEIGHT + 12'h10, 32'h55, 3'd2, 0, value, response);
      begin
        wait_fabric(3);
        rst_fabric_n = 1'b0;
      end
    join
    wait_fabric(8);
    rst_fabric_n = 1'b1;
    ahb_transfer(1, ADDRESS_WEIGHT + 12'h14, 32'h66, 3'd2, 1, value, response);
    if (response == RESPONSE_OKAY) begin
      reg_expect(ADDRESS_WEIGHT + 12'h14, 32'h66, "WEIGHT 5 written in the first cycle after the fabric reset");
    end else if (response == RESPONSE_ERROR) begin
      reg_expect(ADDRESS_WEIGHT + 12'h14, 32'h1, "WEIGHT 5 refused in the first cycle after the fabric reset");
    end else begin
      fail("the access in the first cycle after the fabric reset did not end");
    end
    reg_read(ADDRESS_WEIGHT + 12'h10, value);
    if (value != 32'h1 && value != 32'h55) begin
      fail($sformatf("WEIGHT 4 reads %08h after its write was abandoned, expected 00000001 or 00000055", value));
    end
    for (int c = 0; c < 4; c++) begin
      reg_expect(ADDRESS_WEIGHT + 12'(4 * c), 32'h11 + 32'(c), "WEIGHT kept through the fabric reset");
    end
    reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL kept through the fabric reset");
    wait_cycles(1000);

    // line reset with a write in flight and traffic running
    fork
      begin
        ahb_transfer(1, ADDRESS_WEIGHT + 12'h18, 32'h77, 3'd2, 0, value, response);
        if (response == RESPONSE_ABANDONED) begin
          fail("a write in flight at the line reset did not end");
        end
      end
      begin
        wait_fabric(4);
        assert_line_reset();
      end
    join
    wait_fabric(4);
    ahb_transfer(0, ADDRESS_ID, 32'h0, 3'd2, 0, value, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("read of ID in line reset ends with response %0d, expected ERROR", response));
    end
    ahb_transfer(1, ADDRESS_CONTROL, 32'h0, 3'd2, 0, value, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("write of CONTROL in line reset ends with response %0d, expected ERROR", response));
    end
    wait_cycles(10);

    // words sent in reset are ignored, and none are sent while the release may still be in progress
    ingress_mode = PATTERN_OFF;

    // an access, a word and a request in the first cycle after the line reset ends
    @(fabric_tick);
    release_line_reset();
    release_word_pending = 1;
    ahb_transfer(1, ADDRESS_WEIGHT + 12'h1C, 32'h42, 3'd2, 1, value, response);
    wait_cycles(RELEASE_CYCLES + 10);
    ingress_mode = PATTERN_SEQUENCE;
    if (response == RESPONSE_OKAY) begin
      reg_expect(ADDRESS_WEIGHT + 12'h1C, 32'h42, "WEIGHT 7 written in the first cycle after the line reset");
      model.weight[7] = 32'h42;
    end else if (response == RESPONSE_ERROR) begin
      reg_expect(ADDRESS_WEIGHT + 12'h1C, 32'h1, "WEIGHT 7 refused in the first cycle after the line reset");
    end else begin
      fail("the access in the first cycle after the line reset did not end");
    end
    reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL after the line reset");
    for (int c = 0; c < 4; c++) begin
      reg_expect(ADDRESS_WEIGHT + 12'(4 * c), 32'h1, "WEIGHT after the line reset");
    end
    wait_cycles(2000);
    finish_traffic(1000);
    check_counters(1);
    resets_fabric_between_reads();
    resets_line_near_read(12, 4, 36);
    resets_line_near_read(2, 10, 60);
  endtask

  // Two reads back to back, with rst_fabric_n falling 100 ps after the edge that ends the first read's last wait state, while
  // the second read's address phase is on the bus. From the first edge in reset the slave must show hreadyout high and hresp low,
  // which the check at every fabric edge in reset judges.
  task automatic resets_fabric_between_reads();
    logic [31:0] value;
    int waits;
    for (int delay = 0; delay < 3; delay++) begin
      @(fabric_tick);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ADDRESS_ID;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      @(fabric_tick);
      ahb_haddr = ADDRESS_CONTROL;
      waits = 0;
      while (1) begin
        @(posedge clk_fabric);
        #0.1;
        waits++;
        if (ahb_hreadyout === 1'b1 || waits > 100) begin
          break;
        end
      end
      if (waits > 100) begin
        fail("fabric reset between reads: the first read never ends");
      end
      if (ahb_hresp !== 1'b0) begin
        fail("fabric reset between reads: the read of ID ends with ERROR");
      end
      rst_fabric_n = 1'b0;
      @(fabric_tick);
      if (ahb_hrdata !== 32'h5352_5331) begin
        fail($sformatf("fabric reset between reads: the read of ID returns %08h", ahb_hrdata));
      end

      // the second address phase stays on the bus through the first edge in reset
      @(fabric_tick);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      wait_fabric(2 + delay);
      rst_fabric_n = 1'b1;
      reg_expect(ADDRESS_CONTROL, 32'h3, "CONTROL read after a fabric reset between two reads");
      reg_expect(ADDRESS_ID, 32'h5352_5331, "ID read after a fabric reset between two reads");
    end
  endtask

  // Reads of WEIGHT c, EGRESS_MAP c or ID, with the line domain entering reset first + 1 to first + spread line cycles after
  // the read's address phase was taken and at several phases of the two clocks. Each read is done and answered OKAY with the
  // register's value, or not done and answered ERROR. The read before it returns another value, so an OKAY that carries the
  // earlier read's word fails. With first = 2 the reset mostly reaches the line domain before the access there has ended, so
  // an acknowledge raised before the read data is loaded shows; with first = 12 it mostly comes as the acknowledge crosses back.
  task automatic resets_line_near_read(int first, int spread, int trials);
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    int response;
    int client;
    int okay_reads;
    okay_reads = 0;
    calendar_mode = PATTERN_OFF;
    ingress_mode = PATTERN_OFF;
    for (int i = 0; i < trials; i++) begin
      client = (5 * i + 3) % CLIENTS;
      reg_write(ADDRESS_WEIGHT + 12'(4 * client), 32'h5A);
      reg_write(ADDRESS_EGRESS_MAP + 12'(4 * client), 32'((client + 1) % CLIENTS));
      case (i % 3)
        0: begin
          address = ADDRESS_WEIGHT + 12'(4 * client);
          expected = 32'h5A;
        end
        1: begin
          address = ADDRESS_EGRESS_MAP + 12'(4 * client);
          expected = 32'((client + 1) % CLIENTS);
        end
        default: begin
          address = ADDRESS_ID;
          expected = 32'h5352_5331;
        end
      endcase
      reg_read(i % 3 == 2 ? ADDRESS_WEIGHT + 12'(4 * client) : ADDRESS_ID, value);
      wait_cycles(i % 7);
      @(fabric_tick);
      fork
        ahb_transfer(0, address, 32'h0, 3'd2, 1, value, response);
        begin
          @(posedge clk_fabric iff (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hreadyout === 1'b1));
          repeat (first + (i / 3) % spread) @(posedge clk_line);
          assert_line_reset();
        end
      join
      if (response == RESPONSE_OKAY) begin
        okay_reads++;
        if (value !== expected) begin
          fail($sformatf("read of %03h near a line reset (entered %0d line cycles after its address phase) ends OKAY with %08h, expected %08h or ERROR",
            address, first + 1 + (i / 3) % spread, value, expected));
        end
      end else if (response != RESPONSE_ERROR) begin
        fail($sformatf("read of %03h near a line reset did not end", address));
      end
      wait_cycles(20);
      release_line_reset();
      wait_cycles(RELEASE_CYCLES + 24);
    end
    $display("reads near a line reset, entered %0d to %0d line cycles after the address phase: %0d of %0d answered OKAY",
      first + 1, first + spread, okay_reads, trials);
  endtask

  task automatic test_phase();
    for (int t = 0; t < 8; t++) begin
      start_stream(t, 64, 96, 1, 1);
    end
    set_ingress_round_robin(0, 7);
    set_calendar_round_robin(0, 7);
    wait_cycles(600);
    finish_traffic(1000);
    calendar_mode = PATTERN_OFF;
    wait_cycles(20);

    // scan shift with the scan clock running, then functional mode and a reset
    answer_checking = 0;
    fabric_checking = 0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clock_run = 1;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_scan);
      scan_in = 8'(model.random.next());
    end
    @(negedge clk_scan);
    scan_en = 1'b0;
    @(negedge clk_scan);
    scan_mode = 1'b0;
    scan_clock_run = 0;
    scan_in = '0;
    wait_cycles(10);
    rst_fabric_n = 1'b0;
    assert_line_reset();
    model.restart_sources();
    wait_cycles(4);
    answer_checking = 1;
    wait_cycles(16);
    fabric_checking = 1;
    rst_fabric_n = 1'b1;
    release_line_reset();
    wait_cycles(RELEASE_CYCLES + 24);

    reg_expect(ADDRESS_ID, 32'h5352_5331, "ID after scan shift");
    for (int t = 0; t < CLIENTS; t++) begin
      start_stream(t, 64, 80, 0, 1);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    set_calendar_round_robin(0, CLIENTS - 1);
    wait_cycles(2500);
    finish_traffic(1000);
    check_counters(1);
  endtask

  // second review of the plan, one directed case after another

  task automatic play_calendar(int requests[$]);
    calendar_sequence = requests;
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;
    wait_cycles(requests.size());
    calendar_mode = PATTERN_OFF;
  endtask

  task automatic set_region(int c, int base, int last);
    reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'(c));
    reg_write(ADDRESS_REGION + 12'(4 * c), {16'h0, 8'(last), 8'(base)});
    reg_write(ADDRESS_INGRESS_MAP + 12'(4 * c), 32'h100 | 32'(c));
  endtask

  function automatic void push_idles(int t, int count);
    for (int i = 0; i < count; i++) begin
      push_frame(t, FRAME_IDLE, 0, 0, 0, 0);
    end
  endfunction

  // words that carry every scripted byte of a tributary, with one to spare
  function automatic int scripted_words(int t);
    int bytes;
    bytes = model.pending[t].size();
    foreach (model.script[t][i]) begin
      bytes += model.script[t][i].kind == FRAME_IDLE ? 4 : 8 + model.script[t][i].length;
    end
    return (bytes + 15) / 16 + 1;
  endfunction

  task automatic send_scripted(int t);
    ingress_budget[t] = scripted_words(t);
    ingress_sequence = '{t};
    ingress_position = 0;
    ingress_mode = PATTERN_SEQUENCE;
  endtask

  task automatic restart_line();
    calendar_mode = PATTERN_OFF;
    ingress_mode = PATTERN_OFF;
    wait_cycles(20);
    assert_line_reset();
    model.restart_sources();
    for (int t = 0; t < CLIENTS; t++) begin
      ingress_budget[t] = -1;
      model.generate_data[t] = 0;
      model.length_list[t].delete();
      model.pace[t] = 0;
      model.drops_possible[t] = 0;
      model.reorder_tolerant[t] = 0;
      model.no_drain[t] = 0;
    end
    model.logging = 0;
    wait_cycles(20);
    release_line_reset();
    wait_cycles(RELEASE_CYCLES + 24);
  endtask

  // bank of the queue word with the next byte of the first packet of client t, which maps to tributary t
  function automatic int next_bank(int t, int length);
    return (1 + (length - model.tx_remaining[t]) / 16 + t) % 8;
  endfunction

  function automatic bit inside_frame(int t, int length, int margin);
    return model.tx_phase[t] == TX_PAYLOAD && model.tx_remaining[t] <= length && model.tx_remaining[t] >= margin;
  endfunction

  // case 1: prefetch depth with every frame reading one bank
  task automatic review_prefetch();
    int lengths[CLIENTS];
    int requests[$];
    int order[$];
    int extra[CLIENTS];
    int delivered[CLIENTS];
    int rounds;
    bit ready;

    // 13 rows carry 1,536 bytes, and the last client gets the 9 rows left
    for (int c = 0; c < CLIENTS; c++) begin
      if (c < CLIENTS - 1) begin
        set_region(c, 13 * c, 13 * c + 12);
        lengths[c] = 1536;
      end else begin
        set_region(c, 13 * c, 255);
        lengths[c] = 1120;
      end
      delivered[c] = model.delivered_packets[c];
    end

    // one long packet in every queue, no request yet
    for (int t = 0; t < CLIENTS; t++) begin
      push_idles(t, 4);
      push_frame(t, FRAME_DATA, lengths[t], 0, 0, 0);
      ingress_budget[t] = scripted_words(t);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    wait_cycles(100 * CLIENTS + 300);
    ingress_mode = PATTERN_OFF;

    // start every frame
    $display("case 1: long packets sent, requests from line cycle %0d", cycle + 1);
    for (int lead = 0; lead < 10; lead++) begin
      requests.delete();
      for (int t = 0; t < CLIENTS; t++) begin
        requests.push_back(t);
      end
      play_calendar(requests);
      wait_cycles(EGRESS_LATENCY + 4);
      ready = 1;
      for (int t = 0; t < CLIENTS; t++) begin
        if (!inside_frame(t, lengths[t], 16 * 14)) begin
          ready = 0;
        end
      end
      if (ready) begin
        break;
      end
    end
    if (!ready) begin
      fail("case 1: not every tributary started its long frame within ten calendar rounds");
    end

    // line the next words up on one bank, then every tributary once and half of them again
    rounds = 0;
    for (int round = 0; round < 7 && ready; round++) begin
      requests.delete();
      for (int t = 0; t < CLIENTS; t++) begin
        extra[t] = (8 + round - next_bank(t, lengths[t])) % 8;
      end
      for (int k = 0; k < 7; k++) begin
        for (int t = 0; t < CLIENTS; t++) begin
          if (extra[t] > k) begin
            requests.push_back(t);
            requests.push_back(-1);
          end
        end
      end
      if (requests.size() > 0) begin
        play_calendar(requests);
      end
      wait_cycles(EGRESS_LATENCY + 8);
      for (int t = 0; t < CLIENTS; t++) begin
        if (next_bank(t, lengths[t]) != round % 8) begin
          fail($sformatf("case 1: tributary %0d reads bank %0d next, the bench aimed at bank %0d", t, next_bank(t, lengths[t]), round % 8));
        end
      end

      $display("case 1: burst %0d on bank %0d from line cycle %0d", round, round % 8, cycle + 1);
      order.delete();
      for (int t = 0; t < CLIENTS; t++) begin
        order.insert(model.random.below(order.size() + 1), t);
      end
      requests = order;
      for (int i = 0; i < CLIENTS / 2; i++) begin
        requests.push_back(order[(7 * i + round) % CLIENTS]);
      end
      play_calendar(requests);
      wait_cycles(EGRESS_LATENCY + 8);
      rounds++;
      for (int t = 0; t < CLIENTS; t++) begin
        if (!inside_frame(t, lengths[t], 16 * 12)) begin
          ready = 0;
        end
      end
    end
    $display("case 1: %0d bursts inside the long frames", rounds);
    if (rounds < 5) begin
      fail($sformatf("case 1: only %0d bursts fitted inside the long frames", rounds));
    end

    set_calendar_round_robin(0, CLIENTS - 1);
    finish_traffic(1000);
    check_counters(0);
    for (int c = 0; c < CLIENTS; c++) begin
      if (model.delivered_packets[c] - delivered[c] != 1) begin
        fail($sformatf("case 1: client %0d delivered %0d long packets, expected 1", c, model.delivered_packets[c] - delivered[c]));
      end
    end
  endtask

  // case 2: lengths stay in queue order when one is read from the queue and the next commits
  task automatic review_length_order();
    int client;
    int requests[$];
    int lengths[7];
    int delivered_before;
    int start;
    int tries;
    client = CLIENTS - 1;
    lengths = '{64, 72, 100, 200, 64, 1000, 80};

    // the rows above the default regions give this client room for all of them
    set_region(client, 256 / CLIENTS * client, 255);
    requests = '{client, -1, -1, -1};
    tries = 0;
    for (int delay = 40; delay <= 91; delay += 3) begin
      delivered_before = model.delivered_packets[client];

      // two packets fill the slots of the silent tributary, P1 and P2 the length queue, then P3 arrives
      push_idles(client, 4);
      for (int i = 0; i < 5; i++) begin
        push_frame(client, FRAME_DATA, lengths[i], 0, 0, 0);
      end
      push_idles(client, 4);
      send_scripted(client);
      wait_cycles(200);

      // P4, then P5, against the first grant that frees the head of the length queue
      push_frame(client, FRAME_DATA, lengths[5], 0, 0, 0);
      push_frame(client, FRAME_DATA, lengths[6], 0, 0, 0);
      push_idles(client, 4);
      send_scripted(client);
      wait_cycles(delay);
      $display("case 2: P4 from line cycle %0d, requests from line cycle %0d", cycle - delay + 1, cycle + 1);
      calendar_sequence = requests;
      calendar_position = 0;
      calendar_mode = PATTERN_SEQUENCE;
      start = int'(cycle);
      while (model.undelivered(client) > 0 && cycle - start < 1000) begin
        wait_cycles(8);
      end
      wait_cycles(40);
      calendar_mode = PATTERN_OFF;
      ingress_mode = PATTERN_OFF;
      wait_cycles(EGRESS_LATENCY + 4);
      tries++;
      if (model.delivered_packets[client] - delivered_before != 7) begin
        fail($sformatf("case 2: with P4 sent %0d cycles before the first request, client %0d delivered %0d of 7 packets", delay, client,
          model.delivered_packets[client] - delivered_before));
      end
    end
    $display("case 2: %0d timings of P4 against the first grant", tries);
    check_counters(0);
  endtask

  // case 3: frames in phase on every tributary at the full rate
  task automatic review_write_buffer();
    int dropped;
    for (int t = 0; t < CLIENTS; t++) begin
      start_stream(t, 64, 64, 0, 0);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    set_calendar_round_robin(0, CLIENTS - 1);
    wait_cycles(3000);
    finish_traffic(1000);
    check_counters(0);
    dropped = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      dropped += drops_read[c];
    end
    $display("case 3: %0d packets queued, %0d dropped", model.packets_enqueued, dropped);
    review_aligned_banks();
  endtask

  // Queues lined up on one bank by their contents. A first packet of w words,
  // w = -c mod 8 raised by 8 below 5, puts every later 112-byte packet of
  // client c in banks 0 to 7, so the length words of all clients meet in bank 0.
  task automatic review_aligned_banks();
    int first_words[CLIENTS];
    int delivered[CLIENTS];
    int start;
    int next;
    restart_line();
    for (int c = 0; c < CLIENTS; c++) begin
      first_words[c] = (8 - c % 8) % 8;
      if (first_words[c] < 5) begin
        first_words[c] += 8;
      end
      delivered[c] = model.delivered_packets[c];
      push_idles(c, 4);
      push_frame(c, FRAME_DATA, 16 * (first_words[c] - 1), 0, 0, 0);
      for (int i = 0; i < 6; i++) begin
        push_frame(c, FRAME_DATA, 112, 0, 0, 0);
      end
      ingress_budget[c] = scripted_words(c);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    start = int'(cycle);
    while (cycle - start < 4000) begin
      bit pending;
      wait_cycles(16);
      pending = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        pending |= model.data_pending(c);
      end
      if (!pending) begin
        break;
      end
    end
    ingress_mode = PATTERN_OFF;
    wait_cycles(1500);

    // each tributary alone for the w words of its first frame, which leaves every stream at a second packet's data
    for (int t = 0; t < CLIENTS; t++) begin
      int requests[$];
      requests.delete();
      repeat (first_words[t]) begin
        requests.push_back(t);
      end
      play_calendar(requests);
      wait_cycles(EGRESS_LATENCY + 4);
      if (model.delivered_packets[t] - delivered[t] != 1) begin
        fail($sformatf("case 3: tributary %0d sent %0d packets in the %0d words of its first frame", t, model.delivered_packets[t] - delivered[t],
          first_words[t]));
      end
    end
    $display("case 3: first frames sent, aligned traffic from line cycle %0d", cycle + 1);

    // every tributary in turn both ways, a tributary skipped while its client holds six packets; a packet whose word
    // finds its bank's write queue without room is refused whole and counted, which check_counters holds to DROPS
    for (int t = 0; t < CLIENTS; t++) begin
      model.drops_possible[t] = 1;
      ingress_budget[t] = -1;
      model.generate_data[t] = 1;
      model.length_min[t] = 112;
      model.length_max[t] = 112;
      model.idle_min[t] = 0;
      model.idle_max[t] = 0;
      model.pace[t] = 0;
    end
    set_calendar_round_robin(0, CLIENTS - 1);
    next = 0;
    repeat (3000) begin
      ingress_sequence = '{-1};
      for (int k = 0; k < CLIENTS; k++) begin
        if (model.undelivered(next) < 6) begin
          ingress_sequence = '{next};
          next = (next + 1) % CLIENTS;
          break;
        end
        next = (next + 1) % CLIENTS;
      end
      ingress_position = 0;
      ingress_mode = PATTERN_SEQUENCE;
      wait_cycles(1);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    finish_traffic(1500);
    check_counters(0);
    $display("case 3: %0d packets queued with the queues lined up on one bank", model.packets_enqueued);
    review_aligned_data();
  endtask

  // The data words of one long packet of every client lined up on one bank. After a lead-in of w + 8 words, tributary
  // c's next word lies in bank 0, and with the tributaries in turn every round of CLIENTS words fills one bank.
  task automatic review_aligned_data();
    int first_words;
    int long_bytes;
    int delivered[CLIENTS];
    int refused[CLIENTS];
    int refused_total;
    restart_line();
    for (int c = 0; c < CLIENTS; c++) begin
      model.drops_possible[c] = 1;
      refused[c] = drops_read[c];
    end
    long_bytes = 16 * (model.capacity_words(0) - 14);
    if (long_bytes > 1008) begin
      long_bytes = 1008;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      first_words = (8 - c % 8) % 8;
      if (first_words < 5) begin
        first_words += 8;
      end
      delivered[c] = model.delivered_packets[c];
      push_idles(c, 4);
      push_frame(c, FRAME_DATA, 16 * (first_words - 1), 0, 0, 0);
      push_frame(c, FRAME_DATA, long_bytes, 0, 0, 0);
      push_idles(c, 4);
      ingress_budget[c] = scripted_words(c);
      ingress_sequence = '{c};
      ingress_position = 0;
      ingress_mode = PATTERN_SEQUENCE;
      wait_cycles(first_words + 8);
    end
    set_ingress_round_robin(0, CLIENTS - 1);
    set_calendar_round_robin(0, CLIENTS - 1);
    $display("case 3: long packets lined up on one bank from line cycle %0d", cycle + 1);
    finish_traffic(1500);
    check_counters(0);
    refused_total = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      refused[c] = drops_read[c] - refused[c];
      refused_total += refused[c];
      if (model.delivered_packets[c] - delivered[c] + refused[c] != 2) begin
        fail($sformatf("case 3: client %0d delivered %0d and refused %0d of its 2 packets with their words lined up on one bank", c,
          model.delivered_packets[c] - delivered[c], refused[c]));
      end
    end
    $display("case 3: %0d of the %0d packets lined up on one bank refused and counted", refused_total, 2 * CLIENTS);
  endtask

  // case 4: a remapped client whose first packets wait in the slots of a silent tributary
  task automatic review_remap_release();
    int client;
    int old_trib;
    int new_trib;
    int first;
    int delivered;
    int last_old;
    int first_new;
    int previous_new;
    int count_old;
    packet_record record;
    client = 2;
    old_trib = 2;
    new_trib = 9;
    set_region(client, 24, 31);
    calendar_sequence = '{new_trib, -1};
    calendar_position = 0;
    calendar_mode = PATTERN_SEQUENCE;

    // twelve packets take 60 of the 64 words
    first = model.records.size();
    push_idles(old_trib, 4);
    for (int i = 0; i < 12; i++) begin
      push_frame(old_trib, FRAME_DATA, 64, 0, 0, 0);
    end
    push_idles(old_trib, 4);
    send_scripted(old_trib);
    wait_cycles(400);
    if (model.records.size() - first != 12) begin
      fail($sformatf("case 4: the model queued %0d packets, expected 12", model.records.size() - first));
    end
    delivered = model.delivered_packets[client];

    model.log_client.delete();
    model.log_trib.delete();
    model.log_record.delete();
    model.logging = 1;
    change_egress_map(client, new_trib);
    wait_cycles(300);

    // more packets while the queue is full, then with room
    model.drops_possible[client] = 1;
    for (int i = 0; i < 6; i++) begin
      push_frame(old_trib, FRAME_DATA, 64, 0, 0, 0);
    end
    push_idles(old_trib, 4);
    send_scripted(old_trib);
    wait_cycles(400);
    if (model.delivered_packets[client] != delivered) begin
      fail($sformatf("case 4: client %0d sent %0d packets while its old tributary %0d, holding six of its granted packets, was silent",
        client, model.delivered_packets[client] - delivered, old_trib));
    end
    calendar_sequence = '{new_trib, old_trib, new_trib, -1};
    calendar_position = 0;
    wait_cycles(800);
    for (int i = 0; i < 8; i++) begin
      push_frame(old_trib, FRAME_DATA, 64, 0, 0, 0);
    end
    push_idles(old_trib, 4);
    send_scripted(old_trib);
    wait_cycles(400);
    finish_traffic(1500);
    model.logging = 0;
    check_counters(0);

    // the six packets granted to the old tributary leave there, and every later one leaves on the new tributary in queue order
    for (int i = 0; i < 12; i++) begin
      record = model.records[first + i];
      if (!record.delivered) begin
        fail($sformatf("case 4: packet %0d of the twelve queued before the remap (%s) was not delivered", i, model.describe(record.data)));
      end
    end
    last_old = -1;
    first_new = -1;
    previous_new = -1;
    count_old = 0;
    for (int k = 0; k < model.log_client.size(); k++) begin
      if (model.log_client[k] != client) begin
        continue;
      end
      if (model.log_trib[k] == old_trib) begin
        count_old++;
        if (model.log_record[k] != first + count_old - 1) begin
          fail($sformatf("case 4: tributary %0d sent queued packet %0d as its packet %0d, expected the packets granted before the remap",
            old_trib, model.log_record[k] - first, count_old - 1));
        end
        last_old = model.log_record[k];
      end else begin
        if (first_new < 0) begin
          first_new = model.log_record[k];
        end
        if (model.log_record[k] < previous_new) begin
          fail($sformatf("case 4: tributary %0d sent queued packet %0d after packet %0d", new_trib, model.log_record[k] - first, previous_new - first));
        end
        previous_new = model.log_record[k];
      end
    end
    if (count_old != 6) begin
      fail($sformatf("case 4: tributary %0d sent %0d packets of client %0d after the remap, expected the 6 granted to it", old_trib, count_old, client));
    end
    if (first_new >= 0 && first_new <= last_old) begin
      fail($sformatf("case 4: tributary %0d sent queued packet %0d, which is not behind the old slots' packet %0d", new_trib, first_new - first,
        last_old - first));
    end
    $display("case 4: %0d packets sent on tributary %0d and %0d on tributary %0d, %0d dropped", count_old, old_trib,
      model.delivered_packets[client] - delivered - count_old, new_trib, drops_read[client]);
  endtask

  // case 5: two ingress tributaries on one client
  task automatic review_shared_client();
    logic [31:0] value;
    int shared_drops;
    int leads[12];
    int serials[2];
    int start;
    int found;
    bit delivered[2];
    packet_record record;
    leads = '{0, 1, -1, 3, -3, 7, -7, 12, -12, 50, -50, 0};
    for (int t = 4; t < 8; t++) begin
      start_stream(t, 64, 160, 2, 1);
    end
    set_ingress_round_robin(4, 7);
    set_calendar_round_robin(0, 7);
    wait_cycles(800);

    // swaps during traffic, two writes each, and back again
    for (int i = 0; i < 4; i++) begin
      swap_ingress_maps(5, 6);
      wait_cycles(300);
    end

    // a steady double mapping, first with random traffic
    reg_read(ADDRESS_DROPS + 12'(4 * 5), value);
    shared_drops = drops_read[5];
    model.drops_possible[5] = 1;
    change_ingress_map(6, 5, 1);
    wait_cycles(400);
    model.end_ingress_change(6);
    wait_cycles(1000);

    // then pairs of 128-byte packets, tributary 6 starting a number of idle frames after tributary 5 (before it when negative)
    model.generate_data[5] = 0;
    model.generate_data[6] = 0;
    start = int'(cycle);
    while ((model.data_pending(5) || model.data_pending(6)) && cycle - start < 2000) begin
      wait_cycles(16);
    end
    serials[0] = model.source_sequence[5];
    serials[1] = model.source_sequence[6];
    foreach (leads[k]) begin
      push_idles(5, leads[k] < 0 ? -leads[k] : 0);
      push_frame(5, FRAME_DATA, 128, 0, 0, 0);
      push_idles(5, leads[k] < 0 ? 120 + leads[k] : 120);
      push_idles(6, leads[k] > 0 ? leads[k] : 0);
      push_frame(6, FRAME_DATA, 128, 0, 0, 0);
      push_idles(6, leads[k] > 0 ? 120 - leads[k] : 120);
    end
    start = int'(cycle);
    while ((model.data_pending(5) || model.data_pending(6)) && cycle - start < 5000) begin
      wait_cycles(16);
    end
    wait_cycles(300);

    change_ingress_map(6, 6, 1);
    wait_cycles(400);
    model.end_ingress_change(6);
    reg_read(ADDRESS_DROPS + 12'(4 * 5), value);
    shared_drops = drops_read[5] - shared_drops;
    model.generate_data[5] = 1;
    model.generate_data[6] = 1;
    wait_cycles(400);
    model.drops_possible[5] = 0;
    finish_traffic(1500);
    check_counters(0);

    // a pair that overlaps loses at least one packet, and a pair far apart loses none
    foreach (leads[k]) begin
      for (int side = 0; side < 2; side++) begin
        delivered[side] = 0;
        found = 0;
        foreach (model.records[r]) begin
          record = model.records[r];
          if (record.ingress_trib == 5 + side && record.serial == 16'(serials[side] + k)) begin
            delivered[side] = record.delivered;
            found++;
          end
        end
        if (found != 1) begin
          fail($sformatf("case 5: the model holds %0d packets of pair %0d from tributary %0d, expected 1", found, k, 5 + side));
        end
      end
      if (leads[k] > -20 && leads[k] < 20 && delivered[0] && delivered[1]) begin
        fail($sformatf("case 5: both packets of pair %0d, which overlap in client 5's queue (tributary 6 behind by %0d idle frames), were delivered",
          k, leads[k]));
      end
      if ((leads[k] <= -20 || leads[k] >= 20) && !(delivered[0] && delivered[1])) begin
        fail($sformatf("case 5: pair %0d, %0d idle frames apart with room in the queue, lost its packet from tributary %0d", k, leads[k],
          delivered[0] ? 6 : 5));
      end
    end
    $display("case 5: client 5 dropped %0d packets while tributaries 5 and 6 both mapped to it", shared_drops);
  endtask

  // case 6: a fabric reset during a read, then a write to another register at once
  task automatic review_fabric_reset();
    logic [31:0] value;
    int response;
    logic [11:0] read_address;
    logic [11:0] write_address;
    logic [31:0] data;
    bit read_ended;
    read_address = ADDRESS_WEIGHT + 12'h0C;
    reg_write(read_address, 32'h33);
    for (int delay = 0; delay < 6; delay++) begin
      write_address = ADDRESS_WEIGHT + 12'(4 * (4 + delay));
      data = 32'h40 + 32'(delay);

      // the read's address phase, then the pulse in its data phase
      @(fabric_tick);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = read_address;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      while (ahb_hreadyout !== 1'b1) begin
        @(fabric_tick);
      end
      @(fabric_tick);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      read_ended = 0;
      for (int i = 0; i < delay; i++) begin
        read_ended |= ahb_hreadyout === 1'b1;
        @(fabric_tick);
      end
      read_ended |= ahb_hreadyout === 1'b1;
      if (read_ended) begin
        model.note($sformatf("case 6: the read ended within %0d fabric cycles, before the fabric reset", delay));
      end
      rst_fabric_n = 1'b0;
      @(fabric_tick);
      rst_fabric_n = 1'b1;
      ahb_transfer(1, write_address, data, 3'd2, 1, value, response);
      if (response != RESPONSE_OKAY) begin
        fail($sformatf("case 6: write of %08h to %03h in the first cycle after a fabric reset %0d cycles into a read ends with response %0d, expected OKAY",
          data, write_address, delay + 1, response));
      end else begin
        shadow_write(write_address, data);
      end
      reg_expect(write_address, data, $sformatf("case 6: register written after a fabric reset %0d cycles into a read", delay + 1));
      reg_expect(read_address, 32'h33, "case 6: register whose read was abandoned");
      wait_fabric(4);
    end
  endtask

  task automatic test_review();
    string list;
    int errors;
    // cases that can stop the run on an assertion in the design go last
    if (!$value$plusargs("cases=%s", list)) begin
      list = "634521";
    end
    for (int i = 0; i < list.len(); i++) begin
      int number;
      number = list[i] - "0";
      errors = model.errors;
      case (number)
        1: review_prefetch();
        2: review_length_order();
        3: review_write_buffer();
        4: review_remap_release();
        5: review_shared_client();
        6: review_fabric_reset();
        default: fail($sformatf("unknown review case %0d", number));
      endcase
      if (model.errors == errors) begin
        $display("REVIEW case %0d: pass", number);
      end else begin
        $display("REVIEW case %0d: FAIL with %0d errors", number, model.errors - errors);
      end
      if (i + 1 < list.len()) begin
        restart_line();
      end
    end
  endtask

  // watchdog, for each seed of a run

  initial begin
    int limit_cycles;
    wait (bench_ready);
    limit_cycles = 120000;
    wait (cycle - seed_start_cycle >= limit_cycles);
    $display("BENCH ERROR: watchdog after %0d line cycles of seed %0d", limit_cycles, seed);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    start_bench();
    case (test)
      "workload": test_workload();
      "delineation": test_delineation();
      "lengths": test_lengths();
      "drops": test_drops();
      "single": test_single();
      "wfq": test_wfq();
      "remap": test_remap();
      "calendar": test_calendar();
      "ahb": test_ahb();
      "resets": test_resets();
      "phase": test_phase();
      "review": test_review();
      "alone": test_alone();
      "switch": switch_calendar();
      "switch_short": switch_calendar(259, 1, 1);
      "phases": calendar_phases();
      "room": drops_write_room();
      "backlog": drops_backlog_room(0, 0, 10000);
      "backlog_fixed": drops_backlog_room(112, 0, 10000);
      "backlog_turn": drops_backlog_room(112, 4, 10000);
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    $display("%0d line cycles, %0d answers, %0d packets queued, %0d errors", cycle, answers, model.packets_enqueued,
      earlier_errors + model.errors);
    if (earlier_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
