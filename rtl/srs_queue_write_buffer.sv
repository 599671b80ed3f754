module srs_queue_write_buffer
  import srs_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int ROOM = 12,
  parameter int POINTER_BITS = $clog2(DEPTH) + 5
)
(
  input  logic                                  clk,
  input  logic                                  reset,

  // accepted words in order
  input  logic [5:0]                            lane_valid,
  input  logic [5:0][2:0]                       lane_bank,
  input  logic [5:0][ROW_BITS-1:0]              lane_row,
  input  logic [5:0][WORD_BITS-1:0]             lane_data,
  output logic [5:0][POINTER_BITS-1:0]          lane_pointer,

  // banks that reads keep this cycle
  input  logic [BANKS-1:0]                      bank_busy,

  output logic [POINTER_BITS-1:0]               head,
  output logic                                  room,

  // up to three writes, oldest first
  output logic [2:0]                            bus_valid,
  output logic [2:0][2:0]                       bus_bank,
  output logic [2:0][ROW_BITS-1:0]              bus_row,
  output logic [2:0][WORD_BITS-1:0]             bus_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][2:0] entry_bank;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_data;
  logic [POINTER_BITS-1:0] tail;

  // allocation in order, each lane names the newest entry at or before it
  logic [POINTER_BITS-1:0] allocated;

  always_comb begin
    allocated = '0;
    for (int lane = 0; lane < 6; lane++) begin
      if (lane_valid[lane]) begin
        allocated = allocated + POINTER_BITS'(1);
      end
      lane_pointer[lane] = tail + allocated - POINTER_BITS'(1);
    end
  end

  // entries in age order
  logic [INDEX_BITS-1:0] head_index;
  logic [2*DEPTH-1:0] doubled_valid;
  logic [2*DEPTH-1:0][2:0] doubled_bank;
  logic [DEPTH-1:0] age_valid;
  logic [DEPTH-1:0][2:0] age_bank;

  assign head_index = head[INDEX_BITS-1:0];
  assign doubled_valid = {entry_valid, entry_valid};
  assign doubled_bank = {entry_bank, entry_bank};
  assign age_valid = doubled_valid[{1'b0, head_index} +: DEPTH];
  assign age_bank = doubled_bank[{1'b0, head_index} +: DEPTH];

  // oldest word of each free bank, then the three oldest of those
  logic [DEPTH-1:0] age_first;
  logic [DEPTH-1:0][2:0] age_selected;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic older;
      older = 1'b0;
      for (int j = 0; j < i; j++) begin
        older = older | (age_valid[j] && age_bank[j] == age_bank[i]);
      end
      age_first[i] = age_valid[i] && !bank_busy[age_bank[i]] && !older;
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] below;
      int rank;
      below = age_first & ((DEPTH'(1) << i) - DEPTH'(1));
      rank = $countones(below);
      for (int k = 0; k < 3; k++) begin
        age_selected[i][k] = age_first[i] && rank == k;
      end
    end
  end

  // back to entry order
  logic [2:0][DEPTH-1:0] entry_selected;
  logic [DEPTH-1:0] entry_taken;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [DEPTH-1:0] slot;
      logic [2*DEPTH-1:0] doubled;
      for (int i = 0; i < DEPTH; i++) begin
        slot[i] = age_selected[i][k];
      end
      doubled = {slot, slot};
      entry_selected[k] = doubled[(DEPTH - int'(head_index)) % DEPTH +: DEPTH];
    end
    entry_taken = entry_selected[0] | entry_selected[1] | entry_selected[2];
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bus_valid[k] = entry_selected[k] != '0;
      bus_bank[k] = '0;
      bus_row[k] = '0;
      bus_data[k] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        bus_bank[k] = bus_bank[k] | (entry_bank[e] & {3{entry_selected[k][e]}});
        bus_row[k] = bus_row[k] | (entry_row[e] & {ROW_BITS{entry_selected[k][e]}});
        bus_data[k] = bus_data[k] | (entry_data[e] & {WORD_BITS{entry_selected[k][e]}});
      end
    end
  end

  // head moves to the oldest word left
  logic [POINTER_BITS-1:0] next_head;
  logic [POINTER_BITS-1:0] next_tail;

  always_comb begin
    logic found;
    found = 1'b0;
    next_head = tail;
    for (int i = 0; i < DEPTH; i++) begin
      if (!found && age_valid[i] && !(age_selected[i] != 3'b000)) begin
        found = 1'b1;
        next_head = head + POINTER_BITS'(i);
      end
    end
    next_tail = tail + allocated;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_bank <= '0;
      entry_row <= '0;
      head <= '0;
      tail <= '0;
      room <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_taken[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      for (int lane = 0; lane < 6; lane++) begin
        if (lane_valid[lane]) begin
          entry_valid[lane_pointer[lane][INDEX_BITS-1:0]] <= 1'b1;
          entry_bank[lane_pointer[lane][INDEX_BITS-1:0]] <= lane_bank[lane];
          entry_row[lane_pointer[lane][INDEX_BITS-1:0]] <= lane_row[lane];
        end
      end
      head <= next_head;
      tail <= next_tail;
      room <= POINTER_BITS'(DEPTH) - (next_tail - next_head) >= POINTER_BITS'(ROOM);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 6; lane++) begin
      if (lane_valid[lane]) begin
        entry_data[lane_pointer[lane][INDEX_BITS-1:0]] <= lane_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (int'(POINTER_BITS'(tail - head)) + int'(allocated) <= DEPTH)
        else $error("queue: write buffer overflow");
    end
  end

endmodule
