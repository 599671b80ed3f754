module srs_encapsulator_store
  import srs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0][WORD_BITS-1:0]        fill_data,
  input  logic [TRIBS-1:0][RING-1:0]       fill_entry,
  input  logic [TRIBS-1:0][RING-1:0]       fill_lane,
  input  logic [TRIBS-1:0]                 copy_trib,
  input  logic                             body_read,
  input  logic [RING-1:0]                  body_entry,
  input  logic                             first_read,
  input  logic [RING-1:0]                  first_entry,
  output logic [WORD_BITS-1:0]             body_word,
  output logic [WORD_BITS-1:0]             first_word,
  output logic                             body_hit,
  output logic                             first_hit
);

  localparam int GROUPS = 4;
  localparam int GROUP_TRIBS = (TRIBS + GROUPS - 1) / GROUPS;

  // Returned words are written a cycle after the fill registers, from a copy
  // of them for each group of tributaries, so that no register drives every
  // ring. Each copy loads only when its group is written, which also keeps
  // the copies apart in synthesis.
  logic [GROUPS-1:0][1:0][WORD_BITS-1:0] group_data;
  logic [TRIBS-1:0][RING-1:0] write_entry;
  logic [TRIBS-1:0][RING-1:0] write_lane;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic load;

    always_comb begin
      load = 1'b0;
      for (int trib = group * GROUP_TRIBS; trib < (group + 1) * GROUP_TRIBS && trib < TRIBS; trib++) begin
        load = load | (|fill_entry[trib]);
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        group_data[group] <= fill_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= '0;
      write_lane <= '0;
    end else begin
      write_entry <= fill_entry;
      write_lane <= fill_lane;
    end
  end

  // entries, each on its own gated clock
  logic [TRIBS-1:0][RING-1:0][WORD_BITS-1:0] entry_word;

  for (genvar trib = 0; trib < TRIBS; trib++) begin : g_trib
    for (genvar index = 0; index < RING; index++) begin : g_entry
      logic entry_clk;
      logic [WORD_BITS-1:0] word;

      srs_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry[trib][index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= group_data[trib / GROUP_TRIBS][write_lane[trib][index]];
      end

      assign entry_word[trib][index] = word;
    end
  end

  // Copy of one tributary's ring in stage 6, read out in stage 7. A word on
  // its way in is taken from the fill registers or the group copy, so the copy
  // holds every word that a read in stage 7 of the entries could see.
  logic [RING-1:0][WORD_BITS-1:0] ring_copy;
  logic [RING-1:0][WORD_BITS-1:0] copy_next;

  // the tributary's entries, and which of them a word is on its way into
  logic [RING-1:0][WORD_BITS-1:0] stored;
  logic [RING-1:0] arrive_hit;
  logic [RING-1:0] arrive_lane;
  logic [RING-1:0] write_hit;
  logic [RING-1:0] write_lane_hit;
  logic [RING-1:0][GROUPS-1:0] write_group;

  always_comb begin
    stored = '0;
    arrive_hit = '0;
    arrive_lane = '0;
    write_hit = '0;
    write_lane_hit = '0;
    write_group = '0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      for (int index = 0; index < RING; index++) begin
        stored[index] = stored[index] | (entry_word[trib][index] & {WORD_BITS{copy_trib[trib]}});
        arrive_hit[index] = arrive_hit[index] | (copy_trib[trib] & fill_entry[trib][index]);
        arrive_lane[index] = arrive_lane[index] | (copy_trib[trib] & fill_entry[trib][index] & fill_lane[trib][index]);
        write_hit[index] = write_hit[index] | (copy_trib[trib] & write_entry[trib][index]);
        write_lane_hit[index] = write_lane_hit[index] | (copy_trib[trib] & write_entry[trib][index] & write_lane[trib][index]);
        write_group[index][trib / GROUP_TRIBS] = write_group[index][trib / GROUP_TRIBS] | (copy_trib[trib] & write_entry[trib][index]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < RING; index++) begin
      logic [WORD_BITS-1:0] writing;
      writing = '0;
      for (int group = 0; group < GROUPS; group++) begin
        writing = writing | ({WORD_BITS{write_group[index][group]}} & group_data[group][write_lane_hit[index]]);
      end
      if (arrive_hit[index]) begin
        copy_next[index] = fill_data[arrive_lane[index]];
      end else if (write_hit[index]) begin
        copy_next[index] = writing;
      end else begin
        copy_next[index] = stored[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_copy <= copy_next;
  end

  always_comb begin
    body_word = '0;
    first_word = '0;
    for (int index = 0; index < RING; index++) begin
      body_word = body_word | (ring_copy[index] & {WORD_BITS{body_read && body_entry[index]}});
      first_word = first_word | (ring_copy[index] & {WORD_BITS{first_read && first_entry[index]}});
    end
  end

  // valid bits, for the underrun check: a word counts from its fill register
  logic [TRIBS-1:0][RING-1:0] entry_valid;
  logic [TRIBS-1:0] read_trib;
  logic [TRIBS-1:0][RING-1:0] body_clear;
  logic [TRIBS-1:0][RING-1:0] first_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_trib <= '0;
    end else begin
      read_trib <= copy_trib;
    end
  end

  always_comb begin
    for (int trib = 0; trib < TRIBS; trib++) begin
      body_clear[trib] = {RING{body_read && read_trib[trib]}} & body_entry;
      first_clear[trib] = {RING{first_read && read_trib[trib]}} & first_entry;
    end
    body_hit = |(body_clear & entry_valid);
    first_hit = |(first_clear & entry_valid);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~body_clear & ~first_clear) | fill_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        assert (!(|(entry_valid[trib] & fill_entry[trib] & ~body_clear[trib] & ~first_clear[trib])))
          else $error("encapsulator overwrites a held word of tributary %0d", trib);
      end
    end
  end

endmodule
