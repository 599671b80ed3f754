module srs_registers
  import srs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  queue_phase,

  // register access
  input  logic                                  request,
  input  logic                                  write,
  input  logic [11:2]                           address,
  input  logic [31:0]                           write_data,
  output logic                                  done,
  output logic                                  error,
  output logic [31:0]                           read_data,

  // configuration
  output logic                                  ingress_enable,
  output logic                                  egress_enable,
  output logic [CLIENTS-1:0][WEIGHT_BITS-1:0]   weight,
  output logic [CLIENTS-1:0][ROW_BITS-1:0]      region_base,
  output logic [CLIENTS-1:0][ROW_BITS-1:0]      region_last,
  output logic [TRIBS-1:0][ID_BITS-1:0]         ingress_client,
  output logic [TRIBS-1:0]                      ingress_active,
  output logic [CLIENTS-1:0][ID_BITS-1:0]       egress_trib,

  // events and status
  input  logic                                  chec_error,
  input  logic [ID_BITS-1:0]                    chec_trib,
  input  logic                                  thec_error,
  input  logic [ID_BITS-1:0]                    thec_trib,
  input  logic                                  ingress_bad_id,
  input  logic                                  egress_bad_id,
  input  logic [1:0][CLIENTS-1:0]               drop,
  input  logic [1:0][CLIENTS-1:0]               drop_late,
  input  logic [TRIBS-1:0][1:0]                 sync_state
);

  localparam logic [31:0] BLOCK_ID = 32'h5352_5331;
  localparam int REGION_ROWS = 256 / CLIENTS;

  // address groups of 32 words, address[11:7]
  localparam logic [4:0] GROUP_GLOBAL = 5'h00;
  localparam logic [4:0] GROUP_WEIGHT = 5'h02;
  localparam logic [4:0] GROUP_REGION = 5'h04;
  localparam logic [4:0] GROUP_INGRESS_MAP = 5'h06;
  localparam logic [4:0] GROUP_EGRESS_MAP = 5'h07;
  localparam logic [4:0] GROUP_CHEC = 5'h08;
  localparam logic [4:0] GROUP_THEC = 5'h09;
  localparam logic [4:0] GROUP_DROPS = 5'h0A;
  localparam logic [4:0] GROUP_SYNC = 5'h0B;

  // one-hot group select
  localparam int SELECT_GLOBAL = 0;
  localparam int SELECT_WEIGHT = 1;
  localparam int SELECT_REGION = 2;
  localparam int SELECT_INGRESS_MAP = 3;
  localparam int SELECT_EGRESS_MAP = 4;
  localparam int SELECT_CHEC = 5;
  localparam int SELECT_THEC = 6;
  localparam int SELECT_DROPS = 7;
  localparam int SELECT_SYNC = 8;
  localparam int SELECTS = 9;

  // global words, address[6:2]
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CONTROL = 5'd1;
  localparam logic [4:0] WORD_BAD_IDS = 5'd2;
  localparam logic [4:0] WORD_SIZE = 5'd3;

  // stage 1, address decode
  logic [4:0] group;
  logic [4:0] entry;
  logic [SELECTS-1:0] group_select;
  logic entry_in_range;
  logic mapped;

  assign group = address[11:7];
  assign entry = address[6:2];
  assign entry_in_range = 32'(entry) < CLIENTS;

  always_comb begin
    group_select = '0;
    case (group)
      GROUP_GLOBAL: group_select[SELECT_GLOBAL] = entry <= WORD_SIZE;
      GROUP_WEIGHT: group_select[SELECT_WEIGHT] = entry_in_range;
      GROUP_REGION: group_select[SELECT_REGION] = entry_in_range;
      GROUP_INGRESS_MAP: group_select[SELECT_INGRESS_MAP] = entry_in_range;
      GROUP_EGRESS_MAP: group_select[SELECT_EGRESS_MAP] = entry_in_range;
      GROUP_CHEC: group_select[SELECT_CHEC] = entry_in_range;
      GROUP_THEC: group_select[SELECT_THEC] = entry_in_range;
      GROUP_DROPS: group_select[SELECT_DROPS] = entry_in_range;
      GROUP_SYNC: group_select[SELECT_SYNC] = entry_in_range;
      default: group_select = '0;
    endcase
  end

  assign mapped = |group_select;

  // A request is decoded at a line edge on which clk_queue rises, so that the
  // configuration write one line cycle later falls between two queue edges:
  // the weights, regions and egress map that the queue and scheduler domains
  // read then never change at one of their edges. A request that arrives in
  // the other line cycle waits one cycle here; the bridge holds the address
  // and data until done.
  logic request_waiting;
  logic take;

  assign take = (request || request_waiting) && !queue_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_waiting <= 1'b0;
    end else begin
      request_waiting <= (request || request_waiting) && queue_phase;
    end
  end

  logic decode_valid;
  logic decode_error;
  logic [SELECTS-1:0] decode_read;
  logic [SELECTS-1:0] decode_write;
  logic [31:0] decode_entry;
  logic [15:0] decode_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_error <= 1'b0;
      decode_read <= '0;
      decode_write <= '0;
      decode_entry <= '0;
      decode_data <= '0;
    end else begin
      decode_valid <= take;
      decode_error <= take && !mapped;
      decode_read <= (take && !write) ? group_select : '0;
      decode_write <= (take && write) ? group_select : '0;
      decode_entry <= 32'd1 << entry;
      decode_data <= write_data[15:0];
    end
  end

  // configuration writes
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_enable <= 1'b1;
      egress_enable <= 1'b1;
    end else if (decode_write[SELECT_GLOBAL] && decode_entry[WORD_CONTROL]) begin
      ingress_enable <= decode_data[0];
      egress_enable <= decode_data[1];
    end
  end

  for (genvar index = 0; index < CLIENTS; index++) begin : g_client_config
    always_ff @(posedge clk) begin
      if (reset) begin
        weight[index] <= WEIGHT_BITS'(1);
        region_base[index] <= ROW_BITS'(REGION_ROWS * index);
        region_last[index] <= ROW_BITS'(REGION_ROWS * (index + 1) - 1);
        ingress_client[index] <= ID_BITS'(index);
        ingress_active[index] <= 1'b1;
        egress_trib[index] <= ID_BITS'(index);
      end else begin
        if (decode_write[SELECT_WEIGHT] && decode_entry[index]) begin
          weight[index] <= decode_data[WEIGHT_BITS-1:0];
        end
        if (decode_write[SELECT_REGION] && decode_entry[index]) begin
          region_base[index] <= decode_data[ROW_BITS-1:0];
          region_last[index] <= decode_data[ROW_BITS+7:8];
        end
        if (decode_write[SELECT_INGRESS_MAP] && decode_entry[index]) begin
          ingress_client[index] <= decode_data[ID_BITS-1:0];
          ingress_active[index] <= decode_data[8];
        end
        if (decode_write[SELECT_EGRESS_MAP] && decode_entry[index]) begin
          egress_trib[index] <= decode_data[ID_BITS-1:0];
        end
      end
    end
  end

  // event capture
  logic [CLIENTS-1:0] chec_event;
  logic [CLIENTS-1:0] thec_event;
  logic [CLIENTS-1:0] drop_event;
  logic [CLIENTS-1:0] drop_late_event;
  logic ingress_bad_id_event;
  logic egress_bad_id_event;

  // drop and drop_late are queue-domain registers that hold for two line
  // cycles, one vector for each ingress word of the queue cycle, so each
  // line cycle counts its own; drop_late holds the open packets refused at a
  // word, which can meet the refusal of a new packet of the same client
  always_ff @(posedge clk) begin
    if (reset) begin
      chec_event <= '0;
      thec_event <= '0;
      drop_event <= '0;
      drop_late_event <= '0;
      ingress_bad_id_event <= 1'b0;
      egress_bad_id_event <= 1'b0;
    end else begin
      for (int index = 0; index < CLIENTS; index++) begin
        chec_event[index] <= chec_error && chec_trib == ID_BITS'(index);
        thec_event[index] <= thec_error && thec_trib == ID_BITS'(index);
      end
      drop_event <= queue_phase ? drop[0] : drop[1];
      drop_late_event <= queue_phase ? drop_late[0] : drop_late[1];
      ingress_bad_id_event <= ingress_bad_id;
      egress_bad_id_event <= egress_bad_id;
    end
  end

  // counters
  function automatic logic [15:0] counter_next(input logic [15:0] count, input logic increment, input logic clear);
    if (clear) begin
      return {15'd0, increment};
    end else if (increment && count != 16'hFFFF) begin
      return count + 16'd1;
    end else begin
      return count;
    end
  endfunction

  // a count that can take two events in one cycle
  function automatic logic [15:0] counter_add(input logic [15:0] count, input logic [1:0] increment, input logic clear);
    if (clear) begin
      return {14'd0, increment};
    end else if (count > 16'hFFFF - 16'(increment)) begin
      return 16'hFFFF;
    end else begin
      return count + 16'(increment);
    end
  endfunction

  logic [CLIENTS-1:0][15:0] chec_count;
  logic [CLIENTS-1:0][15:0] thec_count;
  logic [CLIENTS-1:0][15:0] drop_count;
  logic [15:0] ingress_bad_id_count;
  logic [15:0] egress_bad_id_count;
  logic bad_ids_clear;

  assign bad_ids_clear = decode_read[SELECT_GLOBAL] && decode_entry[WORD_BAD_IDS];

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_bad_id_count <= '0;
      egress_bad_id_count <= '0;
    end else begin
      ingress_bad_id_count <= counter_next(ingress_bad_id_count, ingress_bad_id_event, bad_ids_clear);
      egress_bad_id_count <= counter_next(egress_bad_id_count, egress_bad_id_event, bad_ids_clear);
    end
  end

  for (genvar index = 0; index < CLIENTS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        chec_count[index] <= '0;
        thec_count[index] <= '0;
        drop_count[index] <= '0;
      end else begin
        chec_count[index] <= counter_next(chec_count[index], chec_event[index], decode_read[SELECT_CHEC] && decode_entry[index]);
        thec_count[index] <= counter_next(thec_count[index], thec_event[index], decode_read[SELECT_THEC] && decode_entry[index]);
        drop_count[index] <= counter_add(drop_count[index], 2'(drop_event[index]) + 2'(drop_late_event[index]),
                                         decode_read[SELECT_DROPS] && decode_entry[index]);
      end
    end
  end

  // stage 2, one entry of each group
  logic [31:0] global_value;
  logic [WEIGHT_BITS-1:0] weight_value;
  logic [2*ROW_BITS-1:0] region_value;
  logic [ID_BITS:0] ingress_map_value;
  logic [ID_BITS-1:0] egress_map_value;
  logic [15:0] chec_value;
  logic [15:0] thec_value;
  logic [15:0] drop_value;
  logic [1:0] sync_value;

  always_comb begin
    global_value = '0;
    if (decode_entry[WORD_ID]) begin
      global_value = global_value | BLOCK_ID;
    end
    if (decode_entry[WORD_CONTROL]) begin
      global_value = global_value | {30'd0, egress_enable, ingress_enable};
    end
    if (decode_entry[WORD_BAD_IDS]) begin
      global_value = global_value | {egress_bad_id_count, ingress_bad_id_count};
    end
    if (decode_entry[WORD_SIZE]) begin
      global_value = global_value | 32'(CLIENTS);
    end
  end

  always_comb begin
    weight_value = '0;
    region_value = '0;
    ingress_map_value = '0;
    egress_map_value = '0;
    chec_value = '0;
    thec_value = '0;
    drop_value = '0;
    sync_value = '0;
    for (int index = 0; index < CLIENTS; index++) begin
      if (decode_entry[index]) begin
        weight_value = weight_value | weight[index];
        region_value = region_value | {region_last[index], region_base[index]};
        ingress_map_value = ingress_map_value | {ingress_active[index], ingress_client[index]};
        egress_map_value = egress_map_value | egress_trib[index];
        chec_value = chec_value | chec_count[index];
        thec_value = thec_value | thec_count[index];
        drop_value = drop_value | drop_count[index];
        sync_value = sync_value | sync_state[index];
      end
    end
  end

  logic gather_valid;
  logic gather_error;
  logic [SELECTS-1:0] gather_read;
  logic [31:0] gather_global;
  logic [WEIGHT_BITS-1:0] gather_weight;
  logic [2*ROW_BITS-1:0] gather_region;
  logic [ID_BITS:0] gather_ingress_map;
  logic [ID_BITS-1:0] gather_egress_map;
  logic [15:0] gather_chec;
  logic [15:0] gather_thec;
  logic [15:0] gather_drop;
  logic [1:0] gather_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= 1'b0;
      gather_error <= 1'b0;
      gather_read <= '0;
      gather_global <= '0;
      gather_weight <= '0;
      gather_region <= '0;
      gather_ingress_map <= '0;
      gather_egress_map <= '0;
      gather_chec <= '0;
      gather_thec <= '0;
      gather_drop <= '0;
      gather_sync <= '0;
    end else begin
      gather_valid <= decode_valid;
      gather_error <= decode_error;
      gather_read <= decode_read;
      gather_global <= global_value;
      gather_weight <= weight_value;
      gather_region <= region_value;
      gather_ingress_map <= ingress_map_value;
      gather_egress_map <= egress_map_value;
      gather_chec <= chec_value;
      gather_thec <= thec_value;
      gather_drop <= drop_value;
      gather_sync <= sync_value;
    end
  end

  // stage 3, group select
  logic [31:0] selected_value;

  always_comb begin
    selected_value = '0;
    if (gather_read[SELECT_GLOBAL]) begin
      selected_value = selected_value | gather_global;
    end
    if (gather_read[SELECT_WEIGHT]) begin
      selected_value = selected_value | 32'(gather_weight);
    end
    if (gather_read[SELECT_REGION]) begin
      selected_value = selected_value | 32'(gather_region);
    end
    if (gather_read[SELECT_INGRESS_MAP]) begin
      selected_value = selected_value | {23'd0, gather_ingress_map[ID_BITS], 3'd0, gather_ingress_map[ID_BITS-1:0]};
    end
    if (gather_read[SELECT_EGRESS_MAP]) begin
      selected_value = selected_value | 32'(gather_egress_map);
    end
    if (gather_read[SELECT_CHEC]) begin
      selected_value = selected_value | 32'(gather_chec);
    end
    if (gather_read[SELECT_THEC]) begin
      selected_value = selected_value | 32'(gather_thec);
    end
    if (gather_read[SELECT_DROPS]) begin
      selected_value = selected_value | 32'(gather_drop);
    end
    if (gather_read[SELECT_SYNC]) begin
      selected_value = selected_value | 32'(gather_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else begin
      done <= gather_valid;
      error <= gather_error;
      read_data <= selected_value;
    end
  end

  // inputs not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_inputs = {scan_en, write_data[31:16]};

  // the bridge waits for done, so requests never overlap in the pipeline
  assert property (@(posedge clk) disable iff (reset)
    request |-> !request_waiting && !decode_valid && !gather_valid)
    else $error("register request while another is in the pipeline");

  assert property (@(posedge clk) disable iff (reset)
    !queue_phase |=> $stable(weight) && $stable(region_base) && $stable(region_last) && $stable(egress_trib))
    else $error("a configuration word of the queue or scheduler domain changed at a queue edge");

endmodule
