module srs_scheduler
  import srs_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [CLIENTS-1:0][WEIGHT_BITS-1:0] weight,
  input  logic [CLIENTS-1:0][ID_BITS-1:0]     egress_trib,
  input  logic [CLIENTS-1:0][1:0]             length_count,
  input  logic [CLIENTS-1:0][LENGTH_BITS-1:0] length_head,
  input  logic [CLIENTS-1:0][LENGTH_BITS-1:0] length_next,
  input  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] slot_taken,
  input  logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0] packet_fetched,
  output logic                                grant_toggle,
  output logic [ID_BITS-1:0]                  grant_client,
  output logic [ID_BITS-1:0]                  grant_trib,
  output logic [LENGTH_BITS-1:0]              grant_length
);

  localparam int TAG_BITS = 25;
  localparam int COST_BITS = 13;

  // a grant decided in cycle n is popped at the clk_queue edge in the middle of
  // cycle n + 1 and captured here for cycle n + 2, so the length queues lag
  // the grants by one decision
  localparam int POP_LAG = 2;

  // capture
  // these take other domains directly and so have no reset gate in front, and
  // their sources hold reset values through the scheduler's reset
  logic [CLIENTS-1:0][WEIGHT_BITS-1:0] weight_q;
  logic [CLIENTS-1:0][ID_BITS-1:0] trib_q;
  logic [CLIENTS-1:0][1:0] count_q;
  logic [CLIENTS-1:0][LENGTH_BITS-1:0] head_q;
  logic [CLIENTS-1:0][LENGTH_BITS-1:0] next_q;
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] taken_q;
  logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0] fetched_q;

  always_ff @(posedge clk) begin
    weight_q <= weight;
    trib_q <= egress_trib;
    count_q <= length_count;
    head_q <= length_head;
    next_q <= length_next;
    taken_q <= slot_taken;
    fetched_q <= packet_fetched;
  end

  // state
  logic [CLIENTS-1:0] ready;
  logic [CLIENTS-1:0][TAG_BITS-1:0] tag;
  logic [CLIENTS-1:0][ID_BITS-1:0] home_trib;
  logic [CLIENTS-1:0][COST_BITS-1:0] cost;
  logic [CLIENTS-1:0][SLOT_COUNT_BITS-1:0] client_grants;
  logic [POP_LAG-2:0][CLIENTS-1:0] recent_winner;
  logic [TRIBS-1:0][TAG_BITS-1:0] virtual_time;
  logic [TRIBS-1:0] virtual_valid;
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] trib_grants;
  logic [TRIBS-1:0] last_trib;
  logic [CLIENTS-1:0] hot;
  logic [CLIENTS-1:0] last_refresh;
  logic favor_refresh;
  logic last_granted;
  logic [ID_BITS-1:0] cost_index;

  // length queues less the pops not yet seen
  logic [CLIENTS-1:0][1:0] pending;
  logic [CLIENTS-1:0][1:0] queued;
  logic [CLIENTS-1:0][LENGTH_BITS-1:0] queued_head;

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      pending[client] = '0;
      for (int stage = 0; stage < POP_LAG - 1; stage++) begin
        pending[client] = pending[client] + 2'(recent_winner[stage][client]);
      end
      queued[client] = (count_q[client] > pending[client]) ? count_q[client] - pending[client] : 2'd0;
      queued_head[client] = (pending[client] == 2'd0) ? head_q[client] : next_q[client];
    end
  end

  // client status
  logic [CLIENTS-1:0] weight_zero;
  logic [CLIENTS-1:0] backlogged;
  logic [CLIENTS-1:0] moved;
  logic [CLIENTS-1:0] outstanding;
  logic [CLIENTS-1:0] blocked;
  logic [CLIENTS-1:0] need;
  logic [CLIENTS-1:0] computing;
  logic [CLIENTS-1:0] eligible;
  logic computing_any;

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      weight_zero[client] = weight_q[client] == '0;
      backlogged[client] = queued[client] != 2'd0;
      moved[client] = home_trib[client] != trib_q[client];
      outstanding[client] = client_grants[client] != fetched_q[client];
      blocked[client] = outstanding[client] & moved[client];
      need[client] = !ready[client] & backlogged[client] & !weight_zero[client] & !blocked[client];
    end
  end

  assign computing = hot & need;
  assign computing_any = |computing;

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      eligible[client] = computing[client] | (ready[client] & !moved[client] & backlogged[client] & !weight_zero[client]);
    end
  end

  // tributaries with a free slot and an eligible client
  logic [CLIENTS-1:0][TRIBS-1:0] trib_select;
  logic [TRIBS-1:0] trib_eligible;
  logic [TRIBS-1:0] trib_free;
  logic [TRIBS-1:0] trib_request;
  logic [TRIBS-1:0] trib_chosen;
  logic [TRIBS-1:0][SLOT_COUNT_BITS-1:0] trib_filled;

  always_comb begin
    trib_eligible = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      trib_select[client] = TRIBS'(1) << trib_q[client];
      trib_eligible = trib_eligible | (trib_select[client] & {TRIBS{eligible[client]}});
    end
    for (int trib = 0; trib < TRIBS; trib++) begin
      trib_filled[trib] = trib_grants[trib] - taken_q[trib];
      trib_free[trib] = trib_filled[trib] < SLOT_COUNT_BITS'(SLOTS);
    end
  end

  assign trib_request = trib_eligible & trib_free;

  srs_scheduler_arbiter #(
    .WIDTH (TRIBS)
  ) u_trib_arbiter (
    .request (trib_request),
    .last    (last_trib),
    .grant   (trib_chosen)
  );

  // least finish tag on the chosen tributary
  logic [CLIENTS-1:0] candidate;
  logic [CLIENTS-1:0] winner;
  logic [CLIENTS-1:0] hot_first;
  logic [TAG_BITS-1:0] hot_finish;
  logic [TAG_BITS-1:0] hot_start;
  logic granting;

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      candidate[client] = eligible[client] & |(trib_select[client] & trib_chosen);
    end
  end

  srs_scheduler_order u_order (
    .clk       (clk),
    .update    (computing_any),
    .hot       (hot),
    .hot_first (hot_first),
    .candidate (candidate),
    .winner    (winner)
  );

  assign granting = |winner;

  // finish tag of the hot client's head packet
  logic [ID_BITS-1:0] hot_trib;
  logic [TAG_BITS-1:0] last_grant_tag;

  always_comb begin
    hot_trib = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      hot_trib = hot_trib | (trib_q[client] & {ID_BITS{hot[client]}});
    end
  end

  // the virtual time of the last grant is written one cycle late
  assign last_grant_tag = tag[grant_client];

  // start from the virtual time alone, because the previous finish tag of a
  // client is the virtual time of its last grant and never ahead of it, and a
  // max by sign would fail once the virtual time has moved half the range on
  always_comb begin
    if (last_granted && grant_trib == hot_trib) begin
      hot_start = last_grant_tag;
    end else if (virtual_valid[hot_trib]) begin
      hot_start = virtual_time[hot_trib];
    end else begin
      hot_start = '0;
    end
  end

  srs_scheduler_finish #(
    .TAG_BITS  (TAG_BITS),
    .COST_BITS (COST_BITS)
  ) u_finish (
    .hot    (hot),
    .length (queued_head),
    .cost   (cost),
    .start  (hot_start),
    .tag    (tag),
    .finish (hot_finish),
    .first  (hot_first)
  );

  // grant
  logic [ID_BITS-1:0] winner_client;
  logic [ID_BITS-1:0] chosen_trib;
  logic [LENGTH_BITS-1:0] winner_length;
  logic winner_deep;
  logic [CLIENTS-1:0] queued_deep;

  always_comb begin
    winner_client = '0;
    winner_length = '0;
    for (int client = 0; client < CLIENTS; client++) begin
      winner_client = winner_client | (ID_BITS'(client) & {ID_BITS{winner[client]}});
      winner_length = winner_length | (queued_head[client] & {LENGTH_BITS{winner[client]}});
      queued_deep[client] = queued[client][1];
    end
    chosen_trib = '0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      chosen_trib = chosen_trib | (ID_BITS'(trib) & {ID_BITS{trib_chosen[trib]}});
    end
  end

  assign winner_deep = |(winner & queued_deep);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_toggle <= 1'b0;
      grant_client <= '0;
      grant_trib <= '0;
      grant_length <= '0;
    end else if (granting) begin
      grant_toggle <= !grant_toggle;
      grant_client <= winner_client;
      grant_trib <= chosen_trib;
      grant_length <= winner_length;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_granted <= 1'b0;
      recent_winner <= '0;
      last_trib <= '0;
    end else begin
      last_granted <= granting;
      recent_winner[0] <= winner;
      for (int stage = 1; stage < POP_LAG - 1; stage++) begin
        recent_winner[stage] <= recent_winner[stage-1];
      end
      if (granting) begin
        last_trib <= trib_chosen;
      end
    end
  end

  // grant counts against slot_taken and packet_fetched
  always_ff @(posedge clk) begin
    if (reset) begin
      client_grants <= '0;
      trib_grants <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        client_grants[client] <= client_grants[client] + SLOT_COUNT_BITS'(winner[client]);
      end
      for (int trib = 0; trib < TRIBS; trib++) begin
        trib_grants[trib] <= trib_grants[trib] + SLOT_COUNT_BITS'(trib_chosen[trib] & granting);
      end
    end
  end

  // head tag status
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        if (winner[client]) begin
          ready[client] <= 1'b0;
        end else if (computing[client]) begin
          ready[client] <= 1'b1;
        end else if (moved[client] || weight_zero[client] || !backlogged[client]) begin
          ready[client] <= 1'b0;
        end
      end
    end
  end

  // tags, written by entry
  for (genvar client = 0; client < CLIENTS; client++) begin : g_tag
    logic tag_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (computing[client]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    logic [TAG_BITS-1:0] tag_entry;
    logic [ID_BITS-1:0] home_entry;

    always_ff @(posedge tag_clk) begin
      tag_entry <= hot_finish;
      home_entry <= trib_q[client];
    end

    assign tag[client] = tag_entry;
    assign home_trib[client] = home_entry;
  end

  // virtual times, written by entry
  always_ff @(posedge clk) begin
    if (reset) begin
      virtual_valid <= '0;
    end else if (last_granted) begin
      virtual_valid[grant_trib] <= 1'b1;
    end
  end

  for (genvar trib = 0; trib < TRIBS; trib++) begin : g_virtual_time
    logic time_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (last_granted && grant_trib == ID_BITS'(trib)),
      .test_enable (scan_en),
      .gated_clk   (time_clk)
    );

    logic [TAG_BITS-1:0] time_entry;

    always_ff @(posedge time_clk) begin
      time_entry <= last_grant_tag;
    end

    assign virtual_time[trib] = time_entry;
  end

  // hot client for the next cycle
  // the client just granted keeps the finish unit while its next length is
  // known, so a lone client is granted in every cycle, and waiting clients
  // still get the unit at least every other cycle
  logic [CLIENTS-1:0] refresh_request;
  logic [CLIENTS-1:0] refresh_chosen;
  logic refresh_waiting;
  logic take_winner;

  assign refresh_request = need & ~computing;
  assign refresh_waiting = |refresh_request;

  srs_scheduler_arbiter #(
    .WIDTH (CLIENTS)
  ) u_refresh_arbiter (
    .request (refresh_request),
    .last    (last_refresh),
    .grant   (refresh_chosen)
  );

  assign take_winner = granting & (!refresh_waiting | (winner_deep & !favor_refresh));

  always_ff @(posedge clk) begin
    if (reset) begin
      hot <= '0;
      last_refresh <= '0;
      favor_refresh <= 1'b0;
    end else if (take_winner) begin
      hot <= winner;
      favor_refresh <= refresh_waiting;
    end else if (refresh_waiting) begin
      hot <= refresh_chosen;
      last_refresh <= refresh_chosen;
      favor_refresh <= 1'b0;
    end
  end

  // costs, refreshed one client per cycle
  logic [COST_BITS-1:0] cost_value;

  srs_scheduler_cost #(
    .COST_BITS (COST_BITS)
  ) u_cost (
    .weight (weight_q[cost_index]),
    .cost   (cost_value)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_index <= '0;
    end else begin
      cost_index <= (cost_index == ID_BITS'(CLIENTS - 1)) ? '0 : cost_index + 1'b1;
    end
  end

  // Every entry is written in reset, from weight_q of client 0, which holds
  // the reset weight by the scheduler's second edge in reset, so the costs are
  // known from the first decision and a backlog that builds up after reset is
  // granted at once.
  for (genvar client = 0; client < CLIENTS; client++) begin : g_cost
    logic cost_clk;

    srs_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || cost_index == ID_BITS'(client)),
      .test_enable (scan_en),
      .gated_clk   (cost_clk)
    );

    logic [COST_BITS-1:0] cost_entry;

    always_ff @(posedge cost_clk) begin
      cost_entry <= cost_value;
    end

    assign cost[client] = cost_entry;
  end

  // checks

  // the tributary that the round-robin order takes: the first requesting one after the last granted, cyclically, or
  // the lowest when none was granted yet (specification, Scheduler)
  function automatic logic [TRIBS-1:0] round_robin(input logic [TRIBS-1:0] request, input logic [TRIBS-1:0] last);
    int start;
    logic [TRIBS-1:0] result;
    logic found;
    start = 0;
    for (int trib = 0; trib < TRIBS; trib++) begin
      if (last[trib]) begin
        start = trib + 1;
      end
    end
    result = '0;
    found = 1'b0;
    for (int step = 0; step < TRIBS; step++) begin
      if (!found && request[(start + step) % TRIBS]) begin
        result[(start + step) % TRIBS] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (trib_chosen == round_robin(trib_request, last_trib))
        else $error("scheduler left the round-robin order of the tributaries");
      assert ($onehot0(winner))
        else $error("scheduler granted more than one client");
      assert ((|candidate) == granting)
        else $error("scheduler found no least finish tag among its candidates");
      for (int client = 0; client < CLIENTS; client++) begin
        assert (count_q[client] >= pending[client])
          else $error("length queue of client %0d shows a pop before it was granted", client);
      end
    end
  end

endmodule
