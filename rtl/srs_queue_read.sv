module srs_queue_read
  import srs_pkg::*;
#(
  parameter int DEPTH = 32
)
(
  input  logic                                  clk,
  input  logic                                  reset,

  // fetches of two line cycles, group 0 is the older
  input  logic [1:0][1:0]                       line_fetch_valid,
  input  logic [1:0][1:0][ID_BITS-1:0]          line_fetch_client,
  input  logic [1:0][1:0][ID_BITS-1:0]          line_fetch_trib,

  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      base,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0]      span,
  input  logic [CLIENTS-1:0]                    idle,

  // length word read, served after the fetches
  input  logic                                  length_request,
  input  logic [2:0]                            length_bank,
  input  logic [ROW_BITS-1:0]                   length_row,
  output logic                                  length_grant,

  // reads issued this cycle, slots in age order
  output logic [BANKS-1:0]                      read_enable,
  output logic [BANKS-1:0][ROW_BITS-1:0]        read_row,
  output logic [2:0]                            slot_valid,
  output logic [2:0]                            slot_fetch,
  output logic [2:0][2:0]                       slot_bank,
  output logic [2:0][ID_BITS-1:0]               slot_client,
  output logic [2:0][ID_BITS-1:0]               slot_trib,

  output logic [CLIENTS-1:0][1:0]               release_count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int OFFSET_BITS = LENGTH_BITS;
  localparam int SPACE_BITS = OFFSET_BITS + 1;

  function automatic logic [SPACE_BITS-1:0] region_words(input logic [ROW_BITS-1:0] rows_less_one);
    return {({1'b0, rows_less_one} + 9'd1), 3'b000};
  endfunction

  function automatic logic [OFFSET_BITS-1:0] wrap_offset(input logic [SPACE_BITS-1:0] sum,
                                                         input logic [SPACE_BITS-1:0] size);
    logic [SPACE_BITS-1:0] wrapped;
    wrapped = (sum >= size) ? sum - size : sum;
    return wrapped[OFFSET_BITS-1:0];
  endfunction

  // fetches as captured, in age order
  logic [3:0] fetch_valid;
  logic [3:0][ID_BITS-1:0] fetch_client;
  logic [3:0][ID_BITS-1:0] fetch_trib;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
      fetch_client <= '0;
      fetch_trib <= '0;
    end else begin
      fetch_valid <= {line_fetch_valid[1], line_fetch_valid[0]};
      fetch_client <= {line_fetch_client[1], line_fetch_client[0]};
      fetch_trib <= {line_fetch_trib[1], line_fetch_trib[0]};
    end
  end

  // read pointers
  logic [CLIENTS-1:0][OFFSET_BITS-1:0] read_offset;
  logic [3:0][2:0] fetch_bank;
  logic [3:0][ROW_BITS-1:0] fetch_row;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [ID_BITS-1:0] client;
      logic [SPACE_BITS-1:0] earlier;
      logic [OFFSET_BITS-1:0] offset;
      client = fetch_client[k];
      earlier = '0;
      for (int j = 0; j < k; j++) begin
        if (fetch_valid[j] && fetch_client[j] == client) begin
          earlier = earlier + SPACE_BITS'(1);
        end
      end
      offset = wrap_offset(SPACE_BITS'(read_offset[client]) + earlier, region_words(span[client]));
      fetch_bank[k] = offset[2:0] + client[2:0];
      fetch_row[k] = base[client] + offset[OFFSET_BITS-1:3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_offset <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        logic [SPACE_BITS-1:0] count;
        count = '0;
        for (int k = 0; k < 4; k++) begin
          if (fetch_valid[k] && fetch_client[k] == ID_BITS'(c)) begin
            count = count + SPACE_BITS'(1);
          end
        end
        if (idle[c]) begin
          read_offset[c] <= '0;
        end else begin
          read_offset[c] <= wrap_offset(SPACE_BITS'(read_offset[c]) + count, region_words(span[c]));
        end
      end
    end
  end

  // waiting reads
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][2:0] entry_bank;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_row;
  logic [DEPTH-1:0][ID_BITS-1:0] entry_client;
  logic [DEPTH-1:0][ID_BITS-1:0] entry_trib;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [3:0][POINTER_BITS-1:0] fetch_pointer;
  logic [POINTER_BITS-1:0] allocated;

  always_comb begin
    allocated = '0;
    for (int k = 0; k < 4; k++) begin
      fetch_pointer[k] = tail + allocated;
      if (fetch_valid[k]) begin
        allocated = allocated + POINTER_BITS'(1);
      end
    end
  end

  // entries in age order
  logic [INDEX_BITS-1:0] head_index;
  logic [2*DEPTH-1:0] doubled_valid;
  logic [2*DEPTH-1:0][2:0] doubled_bank;
  logic [2*DEPTH-1:0][ID_BITS-1:0] doubled_client;
  logic [DEPTH-1:0] age_valid;
  logic [DEPTH-1:0][2:0] age_bank;
  logic [DEPTH-1:0][ID_BITS-1:0] age_client;

  assign head_index = head[INDEX_BITS-1:0];
  assign doubled_valid = {entry_valid, entry_valid};
  assign doubled_bank = {entry_bank, entry_bank};
  assign doubled_client = {entry_client, entry_client};
  assign age_valid = doubled_valid[{1'b0, head_index} +: DEPTH];
  assign age_bank = doubled_bank[{1'b0, head_index} +: DEPTH];
  assign age_client = doubled_client[{1'b0, head_index} +: DEPTH];

  // oldest read of each bank, unless an older read of its client must wait
  logic [DEPTH-1:0] age_first;
  logic [DEPTH-1:0] age_ready;
  logic [DEPTH-1:0][2:0] age_selected;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic older;
      older = 1'b0;
      for (int j = 0; j < i; j++) begin
        older = older | (age_valid[j] && age_bank[j] == age_bank[i]);
      end
      age_first[i] = age_valid[i] && !older;
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < i; j++) begin
        blocked = blocked | (age_valid[j] && !age_first[j] && age_client[j] == age_client[i]);
      end
      age_ready[i] = age_first[i] && !blocked;
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic [DEPTH-1:0] below;
      int rank;
      below = age_ready & ((DEPTH'(1) << i) - DEPTH'(1));
      rank = $countones(below);
      for (int k = 0; k < 3; k++) begin
        age_selected[i][k] = age_ready[i] && rank == k;
      end
    end
  end

  // back to entry order
  logic [2:0][DEPTH-1:0] entry_selected;
  logic [DEPTH-1:0] entry_taken;
  logic [2:0] fetch_slot;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [DEPTH-1:0] slot;
      logic [2*DEPTH-1:0] doubled;
      for (int i = 0; i < DEPTH; i++) begin
        slot[i] = age_selected[i][k];
      end
      doubled = {slot, slot};
      entry_selected[k] = doubled[(DEPTH - int'(head_index)) % DEPTH +: DEPTH];
      fetch_slot[k] = slot != '0;
    end
    entry_taken = entry_selected[0] | entry_selected[1] | entry_selected[2];
  end

  // banks with a waiting fetch read
  logic [BANKS-1:0] fetch_busy;

  always_comb begin
    fetch_busy = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e]) begin
        fetch_busy[entry_bank[e]] = 1'b1;
      end
    end
  end

  // slots and bank reads of the next cycle
  logic [BANKS-1:0] next_enable;
  logic [BANKS-1:0][ROW_BITS-1:0] next_row;
  logic [2:0] next_valid;
  logic [2:0][2:0] next_bank;
  logic [2:0][ID_BITS-1:0] next_client;
  logic [2:0][ID_BITS-1:0] next_trib;

  always_comb begin
    length_grant = length_request && !fetch_busy[length_bank] && !fetch_slot[2];
    next_enable = '0;
    next_row = '0;
    for (int k = 0; k < 3; k++) begin
      next_valid[k] = fetch_slot[k];
      next_bank[k] = '0;
      next_client[k] = '0;
      next_trib[k] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        next_bank[k] = next_bank[k] | (entry_bank[e] & {3{entry_selected[k][e]}});
        next_client[k] = next_client[k] | (entry_client[e] & {ID_BITS{entry_selected[k][e]}});
        next_trib[k] = next_trib[k] | (entry_trib[e] & {ID_BITS{entry_selected[k][e]}});
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_taken[e]) begin
        next_enable[entry_bank[e]] = 1'b1;
        next_row[entry_bank[e]] = entry_row[e];
      end
    end
    if (length_grant) begin
      next_enable[length_bank] = 1'b1;
      next_row[length_bank] = length_row;
    end
    for (int k = 0; k < 3; k++) begin
      if (length_grant && !fetch_slot[k] && (k == 0 || fetch_slot[k == 0 ? 0 : k - 1])) begin
        next_valid[k] = 1'b1;
        next_bank[k] = length_bank;
      end
    end
  end

  // reads are chosen a cycle ahead, so the writes see their banks at the start of the cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      read_row <= '0;
      slot_valid <= '0;
      slot_fetch <= '0;
      slot_bank <= '0;
      slot_client <= '0;
      slot_trib <= '0;
    end else begin
      read_enable <= next_enable;
      read_row <= next_row;
      slot_valid <= next_valid;
      slot_fetch <= fetch_slot;
      slot_bank <= next_bank;
      slot_client <= next_client;
      slot_trib <= next_trib;
    end
  end

  // head moves to the oldest read left
  logic [POINTER_BITS-1:0] next_head;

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
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_bank <= '0;
      entry_row <= '0;
      entry_client <= '0;
      entry_trib <= '0;
      head <= '0;
      tail <= '0;
      release_count <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_taken[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (fetch_valid[k]) begin
          entry_valid[fetch_pointer[k][INDEX_BITS-1:0]] <= 1'b1;
          entry_bank[fetch_pointer[k][INDEX_BITS-1:0]] <= fetch_bank[k];
          entry_row[fetch_pointer[k][INDEX_BITS-1:0]] <= fetch_row[k];
          entry_client[fetch_pointer[k][INDEX_BITS-1:0]] <= fetch_client[k];
          entry_trib[fetch_pointer[k][INDEX_BITS-1:0]] <= fetch_trib[k];
        end
      end
      head <= next_head;
      tail <= tail + allocated;
      for (int c = 0; c < CLIENTS; c++) begin
        logic [1:0] count;
        count = '0;
        for (int k = 0; k < 3; k++) begin
          if (fetch_slot[k] && next_client[k] == ID_BITS'(c)) begin
            count = count + 2'd1;
          end
        end
        release_count[c] <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (int'(POINTER_BITS'(tail - head)) + int'(allocated) <= DEPTH)
        else $error("queue: more than %0d fetches wait for a bank", DEPTH);
    end
  end

endmodule
