module srs
  import srs_pkg::*;
(
  // clocks and resets
  input  logic         clk_line,
  input  logic         clk_fabric,
  input  logic         clk_scan,
  input  logic         rst_line_n,
  input  logic         rst_fabric_n,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ingress from the demapper
  input  logic         ing_valid,
  input  logic [4:0]   ing_trib,
  input  logic [127:0] ing_data,

  // calendar request from the mapper
  input  logic         egr_req_valid,
  input  logic [4:0]   egr_req_trib,

  // egress data to the mapper
  output logic         egr_valid,
  output logic [4:0]   egr_trib,
  output logic [127:0] egr_data,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // clocks, resets and phases
  logic clk_line_root;
  logic clk_fabric_root;
  logic clk_queue;
  logic clk_sched;
  logic line_reset;
  logic queue_reset;
  logic sched_reset;
  logic fabric_reset;
  logic queue_phase;
  logic [1:0] sched_phase;

  // configuration
  logic cfg_ingress_enable;
  logic cfg_egress_enable;
  logic [CLIENTS-1:0][WEIGHT_BITS-1:0] cfg_weight;
  logic [CLIENTS-1:0][ROW_BITS-1:0] cfg_region_base;
  logic [CLIENTS-1:0][ROW_BITS-1:0] cfg_region_last;
  logic [TRIBS-1:0][ID_BITS-1:0] cfg_ingress_client;
  logic [TRIBS-1:0] cfg_ingress_active;
  logic [CLIENTS-1:0][ID_BITS-1:0] cfg_egress_trib;

  // register access, line side of the bridge
  logic reg_request;
  logic reg_write;
  logic [11:2] reg_address;
  logic [31:0] reg_write_data;
  logic reg_done;
  logic reg_error;
  logic [31:0] reg_read_data;

  // delineator to extractor
  logic del_valid;
  logic [ID_BITS-1:0] del_trib;
  logic [WORD_BITS-1:0] del_data;
  logic [WORD_BYTES-1:0] del_payload;
  logic [WORD_BYTES-1:0] del_start;
  logic [15:0] del_pli;

  // delineator status
  logic del_chec_error;
  logic [ID_BITS-1:0] del_chec_trib;
  logic del_bad_id;
  logic [TRIBS-1:0][1:0] del_sync_state;

  // extractor to queue manager, three lanes in order
  logic [2:0] ext_valid;
  logic [2:0] ext_length;
  logic [2:0] ext_last;
  logic [ID_BITS-1:0] ext_trib;
  logic [2:0][ID_BITS-1:0] ext_client;
  logic [2:0][WORD_BITS-1:0] ext_data;
  logic ext_thec_error;
  logic [ID_BITS-1:0] ext_thec_trib;

  // queue manager status and length queues
  logic [1:0][CLIENTS-1:0] qm_drop;
  logic [1:0][CLIENTS-1:0] qm_drop_late;
  logic [CLIENTS-1:0][1:0] qm_length_count;
  logic [CLIENTS-1:0][LENGTH_BITS-1:0] qm_length_head;
  logic [CLIENTS-1:0][LENGTH_BITS-1:0] qm_length_next;

  // scheduler grants
  logic sch_grant_toggle;
  logic [ID_BITS-1:0] sch_grant_client;
  logic [ID_BITS-1:0] sch_grant_trib;
  logic [LENGTH_BITS-1:0] sch_grant_length;

  // encapsulator progress, read by the scheduler
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] enc_slot_taken;
  logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0] enc_packet_fetched;
  logic enc_bad_id;

  // queue word fetches and returns, two lanes each
  logic [3:0] enc_fetch_valid;
  logic [3:0][ID_BITS-1:0] enc_fetch_client;
  logic [3:0][ID_BITS-1:0] enc_fetch_trib;
  logic [3:0][FETCH_TAG_BITS-1:0] enc_fetch_tag;
  logic [TRIBS-1:0] enc_urgent_tribs;
  logic [FETCH_COUNT_BITS-1:0] qm_fetch_started;
  logic [1:0] qm_word_valid;
  logic [1:0][ID_BITS-1:0] qm_word_client;
  logic [1:0][ID_BITS-1:0] qm_word_trib;
  logic [1:0][FETCH_TAG_BITS-1:0] qm_word_tag;
  logic [1:0][WORD_BITS-1:0] qm_word_data;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  srs_clock_reset u_clock_reset (
    .clk_line_pin    (clk_line),
    .clk_fabric_pin  (clk_fabric),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .rst_line_n      (rst_line_n),
    .rst_fabric_n    (rst_fabric_n),
    .clk_line_root   (clk_line_root),
    .clk_fabric_root (clk_fabric_root),
    .clk_queue       (clk_queue),
    .clk_sched       (clk_sched),
    .line_reset      (line_reset),
    .queue_reset     (queue_reset),
    .sched_reset     (sched_reset),
    .fabric_reset    (fabric_reset),
    .queue_phase     (queue_phase),
    .sched_phase     (sched_phase)
  );

  srs_delineator u_delineator (
    .clk             (clk_line_root),
    .reset           (line_reset),
    .scan_en         (scan_en),
    .in_valid        (ing_valid),
    .in_trib         (ing_trib),
    .in_data         (ing_data),
    .ingress_enable  (cfg_ingress_enable),
    .out_valid       (del_valid),
    .out_trib        (del_trib),
    .out_data        (del_data),
    .out_payload     (del_payload),
    .out_start       (del_start),
    .out_pli         (del_pli),
    .chec_error      (del_chec_error),
    .chec_trib       (del_chec_trib),
    .bad_id          (del_bad_id),
    .sync_state      (del_sync_state)
  );

  srs_extractor u_extractor (
    .clk             (clk_line_root),
    .reset           (line_reset),
    .scan_en         (scan_en),
    .in_valid        (del_valid),
    .in_trib         (del_trib),
    .in_data         (del_data),
    .in_payload      (del_payload),
    .in_start        (del_start),
    .in_pli          (del_pli),
    .ingress_client  (cfg_ingress_client),
    .ingress_active  (cfg_ingress_active),
    .out_valid       (ext_valid),
    .out_length      (ext_length),
    .out_last        (ext_last),
    .out_trib        (ext_trib),
    .out_client      (ext_client),
    .out_data        (ext_data),
    .thec_error      (ext_thec_error),
    .thec_trib       (ext_thec_trib)
  );

  srs_queue_manager u_queue_manager (
    .clk_line        (clk_line_root),
    .clk_queue       (clk_queue),
    .line_reset      (line_reset),
    .queue_reset     (queue_reset),
    .queue_phase     (queue_phase),
    .scan_en         (scan_en),
    .region_base     (cfg_region_base),
    .region_last     (cfg_region_last),
    .write_valid     (ext_valid),
    .write_length    (ext_length),
    .write_last      (ext_last),
    .write_trib      (ext_trib),
    .write_client    (ext_client),
    .write_data      (ext_data),
    .drop            (qm_drop),
    .drop_late       (qm_drop_late),
    .length_count    (qm_length_count),
    .length_head     (qm_length_head),
    .length_next     (qm_length_next),
    .grant_toggle    (sch_grant_toggle),
    .grant_client    (sch_grant_client),
    .fetch_valid     (enc_fetch_valid),
    .fetch_client    (enc_fetch_client),
    .fetch_trib      (enc_fetch_trib),
    .fetch_tag       (enc_fetch_tag),
    .urgent_tribs    (enc_urgent_tribs),
    .fetch_started   (qm_fetch_started),
    .word_valid      (qm_word_valid),
    .word_client     (qm_word_client),
    .word_trib       (qm_word_trib),
    .word_tag        (qm_word_tag),
    .word_data       (qm_word_data)
  );

  srs_scheduler u_scheduler (
    .clk             (clk_sched),
    .reset           (sched_reset),
    .scan_en         (scan_en),
    .weight          (cfg_weight),
    .egress_trib     (cfg_egress_trib),
    .length_count    (qm_length_count),
    .length_head     (qm_length_head),
    .length_next     (qm_length_next),
    .slot_taken      (enc_slot_taken),
    .packet_fetched  (enc_packet_fetched),
    .grant_toggle    (sch_grant_toggle),
    .grant_client    (sch_grant_client),
    .grant_trib      (sch_grant_trib),
    .grant_length    (sch_grant_length)
  );

  srs_encapsulator u_encapsulator (
    .clk             (clk_line_root),
    .reset           (line_reset),
    .queue_phase     (queue_phase),
    .sched_phase     (sched_phase),
    .scan_en         (scan_en),
    .egress_enable   (cfg_egress_enable),
    .req_valid       (egr_req_valid),
    .req_trib        (egr_req_trib),
    .out_valid       (egr_valid),
    .out_trib        (egr_trib),
    .out_data        (egr_data),
    .grant_toggle    (sch_grant_toggle),
    .grant_client    (sch_grant_client),
    .grant_trib      (sch_grant_trib),
    .grant_length    (sch_grant_length),
    .slot_taken      (enc_slot_taken),
    .packet_fetched  (enc_packet_fetched),
    .fetch_valid     (enc_fetch_valid),
    .fetch_client    (enc_fetch_client),
    .fetch_trib      (enc_fetch_trib),
    .fetch_tag       (enc_fetch_tag),
    .urgent_tribs    (enc_urgent_tribs),
    .fetch_started   (qm_fetch_started),
    .word_valid      (qm_word_valid),
    .word_client     (qm_word_client),
    .word_trib       (qm_word_trib),
    .word_tag        (qm_word_tag),
    .word_data       (qm_word_data),
    .bad_id          (enc_bad_id)
  );

  // fabric side of the bridge
  logic bridge_request;
  logic bridge_write;
  logic [11:2] bridge_address;
  logic [31:0] bridge_wdata;
  logic bridge_ready;
  logic bridge_done;
  logic bridge_error;
  logic [31:0] bridge_rdata;

  srs_ahb_slave u_ahb_slave (
    .clk             (clk_fabric_root),
    .reset           (fabric_reset),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hburst          (ahb_hburst),
    .hprot           (ahb_hprot),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .bridge_request  (bridge_request),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_wdata    (bridge_wdata),
    .bridge_ready    (bridge_ready),
    .bridge_done     (bridge_done),
    .bridge_error    (bridge_error),
    .bridge_rdata    (bridge_rdata)
  );

  srs_register_bridge u_register_bridge (
    .clk_fabric      (clk_fabric_root),
    .fabric_reset    (fabric_reset),
    .clk_line        (clk_line_root),
    .line_reset      (line_reset),
    .fabric_request  (bridge_request),
    .fabric_write    (bridge_write),
    .fabric_address  (bridge_address),
    .fabric_wdata    (bridge_wdata),
    .fabric_ready    (bridge_ready),
    .fabric_done     (bridge_done),
    .fabric_error    (bridge_error),
    .fabric_rdata    (bridge_rdata),
    .line_request    (reg_request),
    .line_write      (reg_write),
    .line_address    (reg_address),
    .line_wdata      (reg_write_data),
    .line_done       (reg_done),
    .line_error      (reg_error),
    .line_rdata      (reg_read_data)
  );

  srs_registers u_registers (
    .clk             (clk_line_root),
    .reset           (line_reset),
    .scan_en         (scan_en),
    .queue_phase     (queue_phase),
    .request         (reg_request),
    .write           (reg_write),
    .address         (reg_address),
    .write_data      (reg_write_data),
    .done            (reg_done),
    .error           (reg_error),
    .read_data       (reg_read_data),
    .ingress_enable  (cfg_ingress_enable),
    .egress_enable   (cfg_egress_enable),
    .weight          (cfg_weight),
    .region_base     (cfg_region_base),
    .region_last     (cfg_region_last),
    .ingress_client  (cfg_ingress_client),
    .ingress_active  (cfg_ingress_active),
    .egress_trib     (cfg_egress_trib),
    .chec_error      (del_chec_error),
    .chec_trib       (del_chec_trib),
    .thec_error      (ext_thec_error),
    .thec_trib       (ext_thec_trib),
    .ingress_bad_id  (del_bad_id),
    .egress_bad_id   (enc_bad_id),
    .drop            (qm_drop),
    .drop_late       (qm_drop_late),
    .sync_state      (del_sync_state)
  );

endmodule
