module srs_queue_manager
  import srs_pkg::*;
(
  input  logic                                  clk_line,
  input  logic                                  clk_queue,
  input  logic                                  line_reset,
  input  logic                                  queue_reset,
  input  logic                                  queue_phase,
  input  logic                                  scan_en,

  // regions
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      region_base,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      region_last,

  // words from the extractor
  input  logic [2:0]                            write_valid,
  input  logic [2:0]                            write_length,
  input  logic [2:0]                            write_last,
  input  logic [ID_BITS-1:0]                    write_trib,
  input  logic [2:0][ID_BITS-1:0]               write_client,
  input  logic [2:0][WORD_BITS-1:0]             write_data,

  // drops and length queues
  output logic [CLIENTS-1:0]                    drop,
  output logic [CLIENTS-1:0][1:0]               length_count,
  output logic [CLIENTS-1:0][LENGTH_BITS-1:0]   length_head,
  output logic [CLIENTS-1:0][LENGTH_BITS-1:0]   length_next,

  // grants
  input  logic                                  grant_toggle,
  input  logic [ID_BITS-1:0]                    grant_client,

  // fetches and returned words
  input  logic [1:0]                            fetch_valid,
  input  logic [1:0][ID_BITS-1:0]               fetch_client,
  input  logic [1:0][ID_BITS-1:0]               fetch_trib,
  output logic [1:0]                            word_valid,
  output logic [1:0][ID_BITS-1:0]               word_client,
  output logic [1:0][ID_BITS-1:0]               word_trib,
  output logic [1:0][WORD_BITS-1:0]             word_data
);

  localparam int BUFFER_DEPTH = 32;
  localparam int BUFFER_ROOM = 12;
  localparam int BUFFER_POINTER_BITS = $clog2(BUFFER_DEPTH) + 5;
  localparam int READ_DEPTH = 32;
  localparam int COMMIT_DEPTH = 16;

  // ingress lanes, line side
  logic [2:0] ingress_valid;
  logic [2:0] ingress_length;
  logic [2:0] ingress_last;
  logic [ID_BITS-1:0] ingress_trib;
  logic [2:0][ID_BITS-1:0] ingress_client;
  logic [2:0][WORD_BITS-1:0] ingress_data;
  logic [2:0] held_valid;
  logic [2:0] held_length;
  logic [2:0] held_last;
  logic [ID_BITS-1:0] held_trib;
  logic [2:0][ID_BITS-1:0] held_client;
  logic [2:0][WORD_BITS-1:0] held_data;

  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      ingress_valid <= '0;
      ingress_length <= '0;
      ingress_last <= '0;
      ingress_trib <= '0;
      ingress_client <= '0;
    end else begin
      ingress_valid <= write_valid;
      ingress_length <= write_length;
      ingress_last <= write_last;
      ingress_trib <= write_trib;
      ingress_client <= write_client;
    end
  end

  always_ff @(posedge clk_line) begin
    ingress_data <= write_data;
  end

  // the first line cycle of a queue cycle waits here for the second
  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      held_valid <= '0;
      held_length <= '0;
      held_last <= '0;
      held_trib <= '0;
      held_client <= '0;
    end else if (queue_phase) begin
      held_valid <= ingress_valid;
      held_length <= ingress_length;
      held_last <= ingress_last;
      held_trib <= ingress_trib;
      held_client <= ingress_client;
    end
  end

  always_ff @(posedge clk_line) begin
    if (queue_phase) begin
      held_data <= ingress_data;
    end
  end

  // fetches, line side
  logic [1:0] held_fetch_valid;
  logic [1:0][ID_BITS-1:0] held_fetch_client;
  logic [1:0][ID_BITS-1:0] held_fetch_trib;

  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      held_fetch_valid <= '0;
      held_fetch_client <= '0;
      held_fetch_trib <= '0;
    end else if (queue_phase) begin
      held_fetch_valid <= fetch_valid;
      held_fetch_client <= fetch_client;
      held_fetch_trib <= fetch_trib;
    end
  end

  // regions in the queue domain
  logic [CLIENTS-1:0][ROW_BITS-1:0] base;
  logic [CLIENTS-1:0][ROW_BITS-1:0] span;

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      base <= '0;
      span <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        base[c] <= region_base[c];
        span[c] <= region_last[c] - region_base[c];
      end
    end
  end

  // admission
  logic [CLIENTS-1:0] idle;
  logic [CLIENTS-1:0][1:0] release_count;
  logic buffer_room;
  logic [5:0] lane_valid;
  logic [5:0][2:0] lane_bank;
  logic [5:0][ROW_BITS-1:0] lane_row;
  logic [5:0][WORD_BITS-1:0] lane_data;
  logic [5:0][BUFFER_POINTER_BITS-1:0] lane_pointer;
  logic [1:0] commit_valid;
  logic [1:0][2:0] commit_lane;
  logic [1:0][ID_BITS-1:0] commit_client;
  logic [1:0][LENGTH_BITS-1:0] commit_length;
  logic [1:0][LENGTH_BITS-1:0] commit_end;
  logic [1:0][BUFFER_POINTER_BITS-1:0] commit_pointer;

  srs_queue_admit u_admit (
    .clk            (clk_queue),
    .reset          (queue_reset),
    .line_valid     ({ingress_valid, held_valid}),
    .line_length    ({ingress_length, held_length}),
    .line_last      ({ingress_last, held_last}),
    .line_trib      ({ingress_trib, held_trib}),
    .line_client    ({ingress_client, held_client}),
    .line_data      ({ingress_data, held_data}),
    .base           (base),
    .span           (span),
    .release_count  (release_count),
    .buffer_room    (buffer_room),
    .idle           (idle),
    .drop           (drop),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_row       (lane_row),
    .lane_data      (lane_data),
    .commit_valid   (commit_valid),
    .commit_lane    (commit_lane),
    .commit_client  (commit_client),
    .commit_length  (commit_length),
    .commit_end     (commit_end)
  );

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      commit_pointer[g] = lane_pointer[commit_lane[g]];
    end
  end

  // write buffer
  logic [BANKS-1:0] bank_busy;
  logic [BUFFER_POINTER_BITS-1:0] buffer_head;
  logic [2:0] bus_valid;
  logic [2:0][2:0] bus_bank;
  logic [2:0][ROW_BITS-1:0] bus_row;
  logic [2:0][WORD_BITS-1:0] bus_data;

  srs_queue_write_buffer #(
    .DEPTH          (BUFFER_DEPTH),
    .ROOM           (BUFFER_ROOM),
    .POINTER_BITS   (BUFFER_POINTER_BITS)
  ) u_write_buffer (
    .clk            (clk_queue),
    .reset          (queue_reset),
    .lane_valid     (lane_valid),
    .lane_bank      (lane_bank),
    .lane_row       (lane_row),
    .lane_data      (lane_data),
    .lane_pointer   (lane_pointer),
    .bank_busy      (bank_busy),
    .head           (buffer_head),
    .room           (buffer_room),
    .bus_valid      (bus_valid),
    .bus_bank       (bus_bank),
    .bus_row        (bus_row),
    .bus_data       (bus_data)
  );

  // reads
  logic length_request;
  logic [2:0] length_bank;
  logic [ROW_BITS-1:0] length_row;
  logic length_grant;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][ROW_BITS-1:0] read_row;
  logic [2:0] slot_valid;
  logic [2:0] slot_fetch;
  logic [2:0][2:0] slot_bank;
  logic [2:0][ID_BITS-1:0] slot_client;
  logic [2:0][ID_BITS-1:0] slot_trib;

  srs_queue_read #(
    .DEPTH              (READ_DEPTH)
  ) u_read (
    .clk                (clk_queue),
    .reset              (queue_reset),
    .line_fetch_valid   ({fetch_valid, held_fetch_valid}),
    .line_fetch_client  ({fetch_client, held_fetch_client}),
    .line_fetch_trib    ({fetch_trib, held_fetch_trib}),
    .base               (base),
    .span               (span),
    .idle               (idle),
    .length_request     (length_request),
    .length_bank        (length_bank),
    .length_row         (length_row),
    .length_grant       (length_grant),
    .read_enable        (read_enable),
    .read_row           (read_row),
    .slot_valid         (slot_valid),
    .slot_fetch         (slot_fetch),
    .slot_bank          (slot_bank),
    .slot_client        (slot_client),
    .slot_trib          (slot_trib),
    .release_count      (release_count)
  );

  assign bank_busy = read_enable;

  // bank commands
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][1:0] bank_bus;
  logic [2:0][WORD_BITS-1:0] write_bus;

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_row <= '0;
      bank_bus <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic write;
        logic [1:0] bus;
        logic [ROW_BITS-1:0] row;
        write = 1'b0;
        bus = '0;
        row = read_row[b];
        for (int k = 0; k < 3; k++) begin
          if (bus_valid[k] && bus_bank[k] == 3'(b)) begin
            write = 1'b1;
            bus = 2'(k);
            row = bus_row[k];
          end
        end
        bank_enable[b] <= read_enable[b] || write;
        bank_write[b] <= write;
        bank_row[b] <= row;
        bank_bus[b] <= bus;
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    write_bus <= bus_data;
  end

  // banks and their read registers
  logic [BANKS-1:0][WORD_BITS-1:0] bank_read;
  logic [BANKS-1:0] bank_loaded;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    srs_sram_256x128 u_bank (
      .clk           (clk_queue),
      .enable        (bank_enable[b]),
      .write_enable  (bank_write[b]),
      .address       (bank_row[b]),
      .write_data    (write_bus[bank_bus[b]]),
      .read_data     (bank_read[b])
    );
  end

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      bank_loaded <= '0;
    end else begin
      bank_loaded <= bank_enable & ~bank_write;
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_loaded[b]) begin
        bank_word[b] <= bank_read[b];
      end
    end
  end

  // read slots follow their banks
  logic [2:0][2:0] slot_stage_valid;
  logic [2:0][2:0] slot_stage_fetch;
  logic [2:0][2:0][2:0] slot_stage_bank;
  logic [2:0][2:0][ID_BITS-1:0] slot_stage_client;
  logic [2:0][2:0][ID_BITS-1:0] slot_stage_trib;

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      slot_stage_valid <= '0;
      slot_stage_fetch <= '0;
      slot_stage_bank <= '0;
      slot_stage_client <= '0;
      slot_stage_trib <= '0;
    end else begin
      slot_stage_valid <= {slot_stage_valid[1:0], slot_valid};
      slot_stage_fetch <= {slot_stage_fetch[1:0], slot_fetch};
      slot_stage_bank <= {slot_stage_bank[1:0], slot_bank};
      slot_stage_client <= {slot_stage_client[1:0], slot_client};
      slot_stage_trib <= {slot_stage_trib[1:0], slot_trib};
    end
  end

  // read crossbar
  logic [LENGTH_BITS-1:0] length_word;
  logic [2:0] return_valid;
  logic [2:0][ID_BITS-1:0] return_client;
  logic [2:0][ID_BITS-1:0] return_trib;
  logic [2:0][WORD_BITS-1:0] return_data;

  always_comb begin
    length_word = '0;
    for (int k = 0; k < 3; k++) begin
      if (slot_stage_valid[2][k] && !slot_stage_fetch[2][k]) begin
        length_word = bank_word[slot_stage_bank[2][k]][LENGTH_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    if (queue_reset) begin
      return_valid <= '0;
      return_client <= '0;
      return_trib <= '0;
    end else begin
      return_valid <= slot_stage_valid[2] & slot_stage_fetch[2];
      return_client <= slot_stage_client[2];
      return_trib <= slot_stage_trib[2];
    end
  end

  always_ff @(posedge clk_queue) begin
    for (int k = 0; k < 3; k++) begin
      return_data[k] <= bank_word[slot_stage_bank[2][k]];
    end
  end

  // length queues
  srs_queue_length #(
    .DEPTH            (COMMIT_DEPTH),
    .POINTER_BITS     (BUFFER_POINTER_BITS)
  ) u_length (
    .clk              (clk_queue),
    .reset            (queue_reset),
    .commit_valid     (commit_valid),
    .commit_client    (commit_client),
    .commit_length    (commit_length),
    .commit_end       (commit_end),
    .commit_pointer   (commit_pointer),
    .buffer_head      (buffer_head),
    .base             (base),
    .span             (span),
    .idle             (idle),
    .grant_toggle     (grant_toggle),
    .grant_client     (grant_client),
    .length_request   (length_request),
    .length_bank      (length_bank),
    .length_row       (length_row),
    .length_grant     (length_grant),
    .length_word      (length_word),
    .length_count     (length_count),
    .length_head      (length_head),
    .length_next      (length_next)
  );

  // returned words, two in the first line cycle of a queue cycle and one in the second
  always_ff @(posedge clk_line) begin
    if (line_reset) begin
      word_valid <= '0;
      word_client <= '0;
      word_trib <= '0;
    end else if (queue_phase) begin
      word_valid <= return_valid[1:0];
      word_client <= {return_client[1], return_client[0]};
      word_trib <= {return_trib[1], return_trib[0]};
    end else begin
      word_valid <= {1'b0, return_valid[2]};
      word_client <= {return_client[1], return_client[2]};
      word_trib <= {return_trib[1], return_trib[2]};
    end
  end

  always_ff @(posedge clk_line) begin
    if (queue_phase) begin
      word_data <= {return_data[1], return_data[0]};
    end else begin
      word_data[0] <= return_data[2];
    end
  end

endmodule
