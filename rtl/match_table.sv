// Match table: 24 entries, each a parked line (address, generation, waiter list, age) in state FREE,
// PARKED or RETURNING. The request port decides a verdict and allocates or appends in one cycle (DEC),
// using entry compares made a cycle earlier and corrected for the entry allocated at the last edge. The
// line port does the same with the address arriving at LX, and moves a matched entry on at the edge
// after LX, so a request meeting that entry in the same cycle is forwarded. A line acts only once its
// beat 1 has been taken in the cycle after beat 0 (line_second, in the LX cycle of beat 0): a cut line
// releases nothing, writes no history and counts as dropped, and a PARKED entry that it matches goes
// RETURNING. RETURNING entries hand their waiters back one at a time as RETURN verdicts and then become
// FREE.
module match_table
  import oarlock_pkg::*;
#(
  parameter int COMPARE_GROUPS = 3
)
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // control
  input  logic                   park_enable,
  input  logic                   park_all,
  input  logic [7:0]             timeout_ticks,
  input  logic                   tick,

  // request in the RD stage
  input  logic [ADDR_W-1:0]      read_address,
  input  logic [ADDR_W-1:0]      read_address_group [COMPARE_GROUPS],

  // line address arriving at the LX register
  input  logic [ADDR_W-1:0]      arrive_address,

  // request in the DEC stage
  input  logic                   request_valid,
  input  logic [2:0]             request_op,
  input  logic [ADDR_W-1:0]      request_address,
  input  logic                   request_predict,
  output logic [2:0]             verdict_code,
  output logic [ENTRY_W-1:0]     verdict_entry,
  output logic                   verdict_gen,

  // waiter rows and appends
  input  logic                   one_free,
  input  logic                   two_free,
  input  logic [WAITER_W-1:0]    first_row,
  input  logic [WAITER_W-1:0]    second_row,
  output logic                   take_one,
  output logic                   take_two,
  output logic                   append_valid,
  output logic [WAITER_W-1:0]    append_row,
  output logic [WAITER_W-1:0]    append_next,

  // line in the LX stage
  input  logic                   line_valid,
  input  logic                   line_beat,
  input  logic [1:0]             line_kind,
  input  logic [ENTRY_W-1:0]     line_tag_entry,
  input  logic                   line_tag_gen,
  input  logic [ADDR_W-1:0]      line_address,
  input  logic                   line_second,
  input  logic                   line_slot_ok,
  output logic                   line_release,
  output logic                   line_drop,
  output logic [WAITER_W-1:0]    line_head,
  output logic [WAITER_W-1:0]    line_tail,

  // RETURN drain
  output logic                   drain_read,
  output logic [WAITER_W-1:0]    drain_row,
  output logic [WAITER_W-1:0]    drain_tail,
  input  logic                   drain_grant,
  input  logic                   done_drain,
  input  logic [REQUESTER_W-1:0] done_requester,
  input  logic [TXN_W-1:0]       done_txn,
  input  logic [WAITER_W-1:0]    done_next,
  input  logic                   done_last,
  output logic                   ret_valid,
  output logic [REQUESTER_W-1:0] ret_requester,
  output logic [TXN_W-1:0]       ret_txn,
  output logic [ADDR_W-1:0]      ret_addr,
  input  logic                   ret_ready
);

  // entries
  logic [1:0]          state [ENTRIES];
  logic [ADDR_W-1:0]   address [ENTRIES];
  logic                generation [ENTRIES];
  logic [WAITER_W-1:0] head [ENTRIES];
  logic [WAITER_W-1:0] tail [ENTRIES];
  logic [7:0]          age [ENTRIES];
  logic [ENTRIES-1:0]  address_clock;

  logic [ENTRIES-1:0]  is_free;
  logic [ENTRIES-1:0]  is_parked;
  logic [ENTRIES-1:0]  is_returning;

  // compares made in the RD stage
  logic [ENTRIES-1:0]  read_match;
  logic [ENTRIES-1:0]  match_early;
  logic                same_as_previous;
  logic                history_early;
  logic [ENTRIES-1:0]  fresh;

  // line compares made before the LX register
  logic [ENTRIES-1:0]  line_match_early;
  logic                line_same_as_allocated;
  logic                line_same_as_request;
  logic [ENTRIES-1:0]  line_match;

  // DEC
  logic                is_miss;
  logic                is_cancel;
  logic [ENTRIES-1:0]  request_hit;
  logic [ENTRIES-1:0]  expire;
  logic [ENTRIES-1:0]  timeout;
  logic [ENTRIES-1:0]  leaving;
  logic                any_hit;
  logic                parked_hit;
  logic                history_hit;
  logic [ENTRIES-1:0]  free_pick;
  logic                any_free;
  logic                park_new;
  logic                park_append;
  logic [ENTRIES-1:0]  allocate;
  logic [ENTRIES-1:0]  cancel;
  logic [WAITER_W-1:0] hit_tail;

  // line port
  logic                line_first;
  logic                line_writeback;
  logic                line_snoop;
  logic                line_data;
  logic                history_write;
  logic [ENTRIES-1:0]  line_hit;

  // history of writebacks
  logic [ADDR_W-1:0]   history_address [HISTORY_DEPTH];
  logic [2:0]          history_age [HISTORY_DEPTH];
  logic                history_clock;
  logic                history_read_hit;

  // drain
  logic [ENTRIES-1:0]  drain_pick;
  logic [ENTRY_W-1:0]  drain_pick_index;
  logic [ENTRY_W-1:0]  drain_index;
  logic [ADDR_W-1:0]   drain_address;
  logic                return_clock;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_free[e] = state[e] == ENTRY_FREE;
      is_parked[e] = state[e] == ENTRY_PARKED;
      is_returning[e] = state[e] == ENTRY_RETURNING;
    end
  end

  // RD stage compares
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_match[e] = address[e] == read_address_group[e * COMPARE_GROUPS / ENTRIES];
    end
    history_read_hit = history_write && line_address == read_address;
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      if (history_age[i] < 3'(HISTORY_AGE_LIMIT) && history_address[i] == read_address) begin
        history_read_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    match_early <= read_match;
    same_as_previous <= read_address == request_address;
    history_early <= history_read_hit;
  end

  // fresh only qualifies entries that are PARKED or RETURNING, so it needs no reset
  always_ff @(posedge clk) begin
    fresh <= allocate;
  end

  // LX compares made a cycle early
  // The line port must settle in the LX cycle, because a request at DEC sees an entry leaving at that
  // edge. So we compare the arriving address here and correct for an entry allocated at the same edge.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_match_early[e] <= address[e] == arrive_address;
    end
    line_same_as_allocated <= request_address == arrive_address;
    line_same_as_request <= read_address == arrive_address;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_match[e] = fresh[e] ? line_same_as_allocated : line_match_early[e];
    end
  end

  // line port compare
  assign line_first = line_valid && !line_beat;
  assign line_writeback = line_first && line_kind == LINE_WRITEBACK;
  assign line_snoop = line_first && (line_kind == LINE_SNOOP_DATA || line_kind == LINE_SNOOP_NODATA);
  assign line_data = line_first && (line_kind == LINE_WRITEBACK || line_kind == LINE_SNOOP_DATA);
  assign history_write = line_writeback && line_second;

  always_comb begin
    line_head = '0;
    line_tail = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      line_hit[e] = is_parked[e] && line_match[e]
                    && (line_writeback || (line_snoop && line_tag_entry == ENTRY_W'(e)
                                           && generation[e] == line_tag_gen));
      if (line_hit[e]) begin
        line_head = line_head | head[e];
        line_tail = line_tail | tail[e];
      end
    end
  end

  assign line_release = line_hit != '0 && line_data && line_slot_ok && line_second;
  assign line_drop = line_first && (line_hit == '0 || (line_data && !line_slot_ok) || !line_second);

  // entries leaving PARKED at this edge
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      expire[e] = timeout_ticks != 8'd0 && {1'b0, age[e]} + 9'd1 >= {1'b0, timeout_ticks};
      timeout[e] = tick && is_parked[e] && expire[e];
      leaving[e] = line_hit[e] || timeout[e];
    end
  end

  // request match, corrected for the entry allocated at the last edge
  always_comb begin
    hit_tail = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      request_hit[e] = !is_free[e] && (fresh[e] ? same_as_previous : match_early[e]);
      if (request_hit[e]) begin
        hit_tail = hit_tail | tail[e];
      end
    end
  end

  assign any_hit = request_hit != '0;
  assign parked_hit = (request_hit & is_parked & ~leaving) != '0;
  assign history_hit = history_early || (history_write && line_same_as_request);

  // lowest free entry
  always_comb begin
    free_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (is_free[e]) begin
        free_pick = '0;
        free_pick[e] = 1'b1;
      end
    end
  end

  assign any_free = is_free != '0;

  // verdict
  assign is_miss = request_valid && request_op == OP_MISS;
  assign is_cancel = request_valid && request_op == OP_CANCEL;
  assign park_new = is_miss && !history_hit && !any_hit && park_enable && (park_all || request_predict)
                    && any_free && two_free;
  assign park_append = is_miss && !history_hit && parked_hit && one_free;
  assign allocate = park_new ? free_pick : '0;
  assign cancel = is_cancel ? (request_hit & is_parked & ~leaving) : '0;

  always_comb begin
    verdict_code = VRD_FORWARD;
    if (is_cancel) begin
      verdict_code = VRD_CANCEL_DONE;
    end else if (park_new) begin
      verdict_code = VRD_PARK_SNOOP;
    end else if (park_append) begin
      verdict_code = VRD_PARK;
    end
    verdict_entry = '0;
    verdict_gen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        verdict_entry = ENTRY_W'(e);
        verdict_gen = !generation[e];
      end
    end
  end

  // waiter record written this cycle
  assign append_valid = park_new || park_append;
  assign append_row = park_new ? first_row : hit_tail;
  assign append_next = park_new ? second_row : first_row;
  assign take_one = park_append;
  assign take_two = park_new;

  // entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        state[e] <= ENTRY_FREE;
        generation[e] <= 1'b0;
      end else if (allocate[e]) begin
        state[e] <= ENTRY_PARKED;
        generation[e] <= !generation[e];
      end else if (line_hit[e]) begin
        state[e] <= line_release ? ENTRY_FREE : ENTRY_RETURNING;
      end else if (cancel[e] || timeout[e]) begin
        state[e] <= ENTRY_RETURNING;
      end else if (done_drain && drain_index == ENTRY_W'(e) && done_last) begin
        state[e] <= ENTRY_FREE;
      end
    end
  end

  // entry ages
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        age[e] <= 8'd0;
      end else if (tick && age[e] != 8'hff) begin
        age[e] <= age[e] + 8'd1;
      end
    end
  end

  // entry lists, each end through its own clock gate
  for (genvar e = 0; e < ENTRIES; e++) begin : g_list
    logic                drain_write;
    logic                append_write;
    logic                head_clock;
    logic                tail_clock;
    logic [WAITER_W-1:0] stored_head;
    logic [WAITER_W-1:0] stored_tail;

    assign drain_write = done_drain && drain_index == ENTRY_W'(e);
    assign append_write = park_append && request_hit[e];

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (allocate[e] || drain_write),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (allocate[e] || append_write),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      stored_head <= allocate[e] ? first_row : done_next;
    end

    always_ff @(posedge tail_clock) begin
      stored_tail <= allocate[e] ? second_row : first_row;
    end

    assign head[e] = stored_head;
    assign tail[e] = stored_tail;
  end

  // entry addresses, written at allocation only
  for (genvar e = 0; e < ENTRIES; e++) begin : g_address
    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (address_clock[e])
    );

    logic [ADDR_W-1:0] stored;

    always_ff @(posedge address_clock[e]) begin
      stored <= request_address;
    end

    assign address[e] = stored;
  end

  // writeback history
  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_write),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history_address[0] <= line_address;
    for (int i = 1; i < HISTORY_DEPTH; i++) begin
      history_address[i] <= history_address[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      if (rst) begin
        history_age[i] <= 3'(HISTORY_AGE_LIMIT);
      end else if (history_write) begin
        history_age[i] <= (i == 0) ? 3'd0 : history_age[i - 1] + 3'(history_age[i - 1] < 3'(HISTORY_AGE_LIMIT));
      end else if (history_age[i] < 3'(HISTORY_AGE_LIMIT)) begin
        history_age[i] <= history_age[i] + 3'd1;
      end
    end
  end

  // RETURN drain, lowest RETURNING entry first
  always_comb begin
    drain_pick = '0;
    drain_pick_index = '0;
    drain_row = '0;
    drain_tail = '0;
    drain_address = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (is_returning[e]) begin
        drain_pick = '0;
        drain_pick[e] = 1'b1;
        drain_pick_index = ENTRY_W'(e);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (drain_pick[e]) begin
        drain_row = drain_row | head[e];
        drain_tail = drain_tail | tail[e];
      end
      if (drain_index == ENTRY_W'(e)) begin
        drain_address = drain_address | address[e];
      end
    end
  end

  assign drain_read = is_returning != '0 && !ret_valid && !done_drain;

  always_ff @(posedge clk) begin
    if (drain_grant) begin
      drain_index <= drain_pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= 1'b0;
    end else if (done_drain) begin
      ret_valid <= 1'b1;
    end else if (ret_ready) begin
      ret_valid <= 1'b0;
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (done_drain),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    ret_requester <= done_requester;
    ret_txn <= done_txn;
    ret_addr <= drain_address;
  end

endmodule
