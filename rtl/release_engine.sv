// Release engine: sends a shared copy, two beats, to every waiter of the lines that came back, in
// arrival order within a line and round-robin across the 32 buffer slots. A line's first waiter gets its
// copy straight from the line path, through a two-beat staging FIFO, into the output register at j+3;
// the other waiters are read from the buffer, beat 0 then beat 1, with the buffer's own read register
// holding beat 1 until beat 0 has been taken. A buffered copy is offered only while its beat 1 read has
// been made, and it gives way to a first copy that is about to arrive; an evicted copy reads again.
module release_engine
  import oarlock_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // line beat from line_in, the cycle before LX
  input  logic                   arrive_valid,
  input  logic                   arrive_beat,
  input  logic [1:0]             arrive_kind,
  input  logic [BEAT_W-1:0]      arrive_data,

  // line beat in the LX register
  input  logic                   line_valid,
  input  logic                   line_beat,
  input  logic [1:0]             line_kind,
  output logic                   line_slot_ok,
  input  logic                   line_release,
  input  logic [WAITER_W-1:0]    line_head,
  input  logic [WAITER_W-1:0]    line_tail,
  output logic                   line_claimed,

  // buffer port
  output logic                   buffer_write,
  output logic [SLOT_W-1:0]      buffer_write_slot,
  output logic                   buffer_read,
  output logic [SLOT_W-1:0]      buffer_read_slot,
  output logic                   buffer_read_beat,
  input  logic [BEAT_W-1:0]      buffer_data,

  // waiter records
  output logic                   release_read,
  output logic [WAITER_W-1:0]    release_row,
  output logic [WAITER_W-1:0]    release_tail,
  input  logic                   release_grant,
  input  logic                   done_release,
  input  logic [REQUESTER_W-1:0] done_requester,
  input  logic [TXN_W-1:0]       done_txn,
  input  logic [WAITER_W-1:0]    done_next,
  input  logic                   done_last,

  // response beat
  output logic                   cp_valid,
  output logic                   cp_first,
  output logic [HDR_W-1:0]       cp_hdr,
  output logic [BEAT_W-1:0]      cp_data,
  input  logic                   cp_take
);

  typedef enum logic [1:0] {
    READ0,
    HAVE0,
    READ1,
    OFFER
  } phase_t;

  // release contexts
  logic [WAITER_W-1:0]    context_head [SLOTS];
  logic [WAITER_W-1:0]    context_tail [SLOTS];
  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       pending;

  // slot for an arriving line
  logic [SLOT_W-1:0]      write_pick;
  logic                   write_pick_ok;
  logic [SLOT_W-1:0]      line_slot;
  logic                   write_first;
  logic                   write_second;

  // line leaving LM
  logic                   claimed;
  logic [SLOT_W-1:0]      moved_slot;
  logic [WAITER_W-1:0]    moved_tail;

  // round-robin staging
  logic [SLOT_W-1:0]      stage_last;
  logic [SLOT_W-1:0]      stage_slot;
  logic [SLOT_W-1:0]      stage_slot_next;
  logic                   shortcut;

  // round-robin candidate, chosen a cycle ahead
  logic [SLOT_W-1:0]      done_slot;
  logic                   done_active;
  logic [SLOTS-1:0]       line_onehot;
  logic [SLOTS-1:0]       done_onehot;
  logic [SLOTS-1:0]       upper_mask;
  logic [SLOTS-1:0]       below_line;
  logic [SLOTS-1:0]       below_done;
  logic [SLOTS-1:0]       settled;
  logic [SLOTS-1:0]       settled_upper;
  logic                   settled_any;
  logic [SLOTS-1:0]       first_upper;
  logic [SLOTS-1:0]       first_any;
  logic [SLOTS-1:0]       settled_onehot;
  logic [SLOTS-1:0]       ahead_of_line;
  logic [SLOTS-1:0]       ahead_of_done;
  logic                   line_bit;
  logic                   done_bit;
  logic [SLOT_W:0]        line_key;
  logic [SLOT_W:0]        done_key;
  logic                   choose_line;
  logic                   choose_done;
  logic [SLOTS-1:0]       choice_onehot;
  logic [SLOT_W-1:0]      choice_slot;
  logic [WAITER_W-1:0]    choice_head;
  logic [WAITER_W-1:0]    choice_tail;
  logic                   candidate_valid;
  logic [SLOT_W-1:0]      candidate_slot;
  logic [WAITER_W-1:0]    candidate_head;
  logic [WAITER_W-1:0]    candidate_tail;

  // copies read from the buffer
  logic                   current_valid;
  logic [REQUESTER_W-1:0] current_requester;
  logic [TXN_W-1:0]       current_txn;
  logic [SLOT_W-1:0]      current_slot;
  logic                   current_last;
  phase_t                 current_phase;
  logic                   next_valid;
  logic [REQUESTER_W-1:0] next_requester;
  logic [TXN_W-1:0]       next_txn;
  logic [SLOT_W-1:0]      next_slot;
  logic                   next_last;

  // first-copy staging FIFO
  logic [BEAT_W-1:0]      staged [2];
  logic [1:0]             staged_clock;
  logic                   staged_head;
  logic [1:0]             staged_count;
  logic                   staged_write;
  logic                   arrive_push;
  logic                   pushed;
  logic                   pop;
  logic                   room;
  logic                   line_claim;

  // output register
  logic                   out_valid;
  logic                   out_first;
  logic                   out_beat;
  logic [REQUESTER_W-1:0] out_requester;
  logic [TXN_W-1:0]       out_txn;
  logic [BEAT_W-1:0]      out_data;
  logic                   out_clock;
  logic                   out_load;
  logic [BEAT_W-1:0]      out_next_data;

  // cycle decisions
  logic                   take;
  logic                   first_taken;
  logic                   buffered_taken;
  logic                   out_free;
  logic                   evict;
  logic                   hold_offer;
  logic                   retire;
  logic                   promote;
  logic                   load_buffered;
  logic                   engine_read;
  logic                   read_grant;
  phase_t                 phase_next;

  // slot for the next line, lowest free
  always_comb begin
    write_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!busy[s]) begin
        write_pick = SLOT_W'(s);
      end
    end
  end

  assign write_pick_ok = busy != '1;

  always_ff @(posedge clk) begin
    line_slot <= write_pick;
    line_slot_ok <= write_pick_ok;
  end

  // buffer writes, a line beat wins the port
  assign write_first = arrive_valid && !arrive_beat && write_pick_ok;
  assign write_second = arrive_valid && arrive_beat && line_valid && !line_beat && line_slot_ok;
  assign buffer_write = write_first || write_second;
  assign buffer_write_slot = write_first ? write_pick : line_slot;
  assign read_grant = !buffer_write;

  // response beat taken
  assign take = cp_take && cp_valid;
  assign first_taken = take && out_first && !out_beat;
  assign buffered_taken = take && !out_first && !out_beat;
  assign out_free = !out_valid || (take && out_beat);

  // first copy: beat 0 staged on arrival, kept if the line claims it in LX
  assign pop = claimed || first_taken;
  assign room = staged_count != 2'd2 || pop;
  assign arrive_push = arrive_valid && !arrive_beat && room
                       && (arrive_kind == LINE_WRITEBACK || arrive_kind == LINE_SNOOP_DATA);
  assign line_claim = line_release && pushed && room;
  assign staged_write = arrive_push || line_claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 1'b0;
      staged_head <= 1'b0;
      staged_count <= 2'd0;
    end else begin
      pushed <= arrive_push;
      staged_head <= staged_head ^ pop;
      staged_count <= staged_count + 2'(staged_write) - 2'(pop) - 2'(pushed && !line_claim);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_staged
    clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (staged_write && (staged_head ^ staged_count[0]) == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (staged_clock[i])
    );

    logic [BEAT_W-1:0] stored;

    always_ff @(posedge staged_clock[i]) begin
      stored <= arrive_data;
    end

    assign staged[i] = stored;
  end

  // line leaves LM: list moves to its slot, first copy loads the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= 1'b0;
    end else begin
      claimed <= line_claim;
    end
  end

  always_ff @(posedge clk) begin
    if (line_release) begin
      moved_slot <= line_slot;
      moved_tail <= line_tail;
    end
  end

  // buffered copies
  assign hold_offer = line_valid && !line_beat && (line_kind == LINE_WRITEBACK || line_kind == LINE_SNOOP_DATA);
  assign evict = claimed && out_valid && !out_first && !out_beat;
  assign retire = buffered_taken;
  assign promote = (!current_valid || retire) && (next_valid || done_release);
  assign load_buffered = out_free && !claimed && current_valid && current_phase == HAVE0;

  always_comb begin
    engine_read = 1'b0;
    buffer_read_slot = current_slot;
    buffer_read_beat = 1'b0;
    phase_next = current_phase;
    if (claimed) begin
      if (evict) begin
        phase_next = READ0;
      end
      if (promote) begin
        phase_next = READ0;
      end
    end else if (promote) begin
      engine_read = 1'b1;
      buffer_read_slot = next_valid ? next_slot : stage_slot;
      phase_next = read_grant ? HAVE0 : READ0;
    end else if (current_phase == READ0) begin
      engine_read = current_valid;
      phase_next = read_grant ? HAVE0 : READ0;
    end else if (current_phase == HAVE0) begin
      engine_read = load_buffered;
      buffer_read_beat = 1'b1;
      if (load_buffered) begin
        phase_next = read_grant ? OFFER : READ1;
      end
    end else if (current_phase == READ1) begin
      engine_read = 1'b1;
      buffer_read_beat = 1'b1;
      phase_next = read_grant ? OFFER : READ1;
    end
  end

  assign buffer_read = engine_read && read_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_phase <= READ0;
      next_valid <= 1'b0;
    end else begin
      current_phase <= phase_next;
      if (promote) begin
        current_valid <= 1'b1;
      end else if (retire) begin
        current_valid <= 1'b0;
      end
      if (promote && next_valid) begin
        next_valid <= done_release;
      end else if (done_release && !promote) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (promote && next_valid) begin
      current_requester <= next_requester;
      current_txn <= next_txn;
      current_slot <= next_slot;
      current_last <= next_last;
    end else if (promote) begin
      current_requester <= done_requester;
      current_txn <= done_txn;
      current_slot <= stage_slot;
      current_last <= done_last;
    end
    if (done_release && !(promote && !next_valid)) begin
      next_requester <= done_requester;
      next_txn <= done_txn;
      next_slot <= stage_slot;
      next_last <= done_last;
    end
  end

  // output register
  always_comb begin
    out_load = 1'b1;
    out_next_data = buffer_data;
    if (claimed || first_taken) begin
      out_next_data = staged[staged_head];
    end else if (!buffered_taken && !load_buffered) begin
      out_load = 1'b0;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= out_next_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      cp_valid <= 1'b0;
    end else if (claimed) begin
      out_valid <= 1'b1;
      cp_valid <= 1'b1;
    end else if (first_taken || buffered_taken) begin
      cp_valid <= 1'b1;
    end else if (load_buffered) begin
      out_valid <= 1'b1;
      cp_valid <= phase_next == OFFER && !hold_offer;
    end else if (out_free) begin
      out_valid <= 1'b0;
      cp_valid <= 1'b0;
    end else if (out_valid && !out_first && !out_beat) begin
      cp_valid <= phase_next == OFFER && !hold_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (claimed) begin
      out_first <= 1'b1;
      out_beat <= 1'b0;
      out_requester <= done_requester;
      out_txn <= done_txn;
    end else if (first_taken || buffered_taken) begin
      out_beat <= 1'b1;
    end else if (load_buffered) begin
      out_first <= 1'b0;
      out_beat <= 1'b0;
      out_requester <= current_requester;
      out_txn <= current_txn;
    end
  end

  assign line_claimed = claimed;
  assign cp_first = out_first;
  assign cp_data = out_data;

  always_comb begin
    cp_hdr = '0;
    cp_hdr[RSP_REQUESTER_LSB +: REQUESTER_W] = out_requester;
    cp_hdr[RSP_TXN_LSB +: TXN_W] = out_txn;
    cp_hdr[RSP_BEAT_BIT] = out_beat;
  end

  // Round-robin candidate
  // The pick for the next cycle is made from the pending bits as they will stand after this edge, so
  // the read address is a short mux. Only two bits are settled late: the slot of an arriving line and
  // the slot whose record is being read back (claimed and done_release never coincide). The other bits
  // go through the round-robin search, and the two late ones join the result by their rank after
  // stage_last. The candidate is only used in a cycle that follows no release grant, so stage_last is
  // the same when it is used.
  assign done_active = claimed || done_release;
  assign done_slot = claimed ? moved_slot : stage_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      line_onehot[s] = SLOT_W'(s) == line_slot;
      done_onehot[s] = SLOT_W'(s) == done_slot;
      upper_mask[s] = SLOT_W'(s) > stage_last;
      below_line[s] = SLOT_W'(s) < line_slot;
      below_done[s] = SLOT_W'(s) < done_slot;
    end
  end

  assign settled = pending & ~line_onehot & ~(done_active ? done_onehot : '0);
  assign settled_upper = settled & upper_mask;
  assign settled_any = settled != '0;

  // lowest slot, of those above stage_last if there are any
  always_comb begin
    logic seen_upper;
    logic seen_any;
    seen_upper = 1'b0;
    seen_any = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      first_upper[s] = settled_upper[s] && !seen_upper;
      first_any[s] = settled[s] && !seen_any;
      seen_upper = seen_upper || settled_upper[s];
      seen_any = seen_any || settled[s];
    end
  end

  assign settled_onehot = settled_upper != '0 ? first_upper : first_any;

  // slots that rank ahead of the two late ones
  assign ahead_of_line = line_slot > stage_last ? (upper_mask & below_line) : (upper_mask | below_line);
  assign ahead_of_done = done_slot > stage_last ? (upper_mask & below_done) : (upper_mask | below_done);
  assign line_key = {line_slot <= stage_last, line_slot};
  assign done_key = {done_slot <= stage_last, done_slot};

  always_comb begin
    if (line_release) begin
      line_bit = !line_claim;
    end else if (done_active && done_slot == line_slot) begin
      line_bit = !done_last;
    end else begin
      line_bit = pending[line_slot];
    end
  end

  assign done_bit = done_active && done_slot != line_slot && !done_last;

  assign choose_line = line_bit && (settled & ahead_of_line) == '0 && !(done_bit && done_key < line_key);
  assign choose_done = done_bit && (settled & ahead_of_done) == '0 && !(line_bit && line_key < done_key);

  always_comb begin
    choice_onehot = settled_onehot;
    if (choose_line) begin
      choice_onehot = line_onehot;
    end else if (choose_done) begin
      choice_onehot = done_onehot;
    end
    choice_slot = '0;
    choice_head = '0;
    choice_tail = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (choice_onehot[s]) begin
        choice_slot = choice_slot | SLOT_W'(s);
        choice_head = choice_head | context_head[s];
        choice_tail = choice_tail | context_tail[s];
      end
    end
    if (choose_line && line_release) begin
      choice_head = line_head;
      choice_tail = line_tail;
    end else if (choose_done || (choose_line && done_active && done_slot == line_slot)) begin
      choice_head = done_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= settled_any || line_bit || done_bit;
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= choice_slot;
    candidate_head <= choice_head;
    candidate_tail <= choice_tail;
  end

  // A line whose first copy was claimed starts on its second waiter straight from the record just
  // read, when no other slot waits, so that a bank draining alone has no gap after the first copy.
  assign shortcut = claimed && !done_last && !candidate_valid;
  assign stage_slot_next = shortcut ? moved_slot : candidate_slot;
  assign release_read = (candidate_valid || shortcut) && !next_valid && !done_release;
  assign release_row = shortcut ? done_next : candidate_head;
  assign release_tail = shortcut ? moved_tail : candidate_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_last <= '0;
    end else if (release_grant) begin
      stage_last <= stage_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (release_grant) begin
      stage_slot <= stage_slot_next;
    end
  end

  // contexts
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        busy[s] <= 1'b0;
        pending[s] <= 1'b0;
      end else if (line_release && line_slot == SLOT_W'(s)) begin
        busy[s] <= 1'b1;
        pending[s] <= !line_claim;
      end else if (claimed && moved_slot == SLOT_W'(s)) begin
        busy[s] <= !done_last;
        pending[s] <= !done_last;
      end else if (done_release && stage_slot == SLOT_W'(s)) begin
        pending[s] <= !done_last;
      end else if (retire && current_last && current_slot == SLOT_W'(s)) begin
        busy[s] <= 1'b0;
      end
    end
  end

  // Each context loads through its own clock gates, so a list head or tail needs no hold mux.
  for (genvar s = 0; s < SLOTS; s++) begin : g_context
    logic                line_write;
    logic                head_clock;
    logic                tail_clock;

    assign line_write = line_release && line_onehot[s];

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (line_write || (done_active && done_onehot[s])),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (line_write),
      .test_enable (scan_en),
      .gated_clk   (tail_clock)
    );

    logic [WAITER_W-1:0] stored_head;
    logic [WAITER_W-1:0] stored_tail;

    always_ff @(posedge head_clock) begin
      stored_head <= line_write ? line_head : done_next;
    end

    always_ff @(posedge tail_clock) begin
      stored_tail <= line_tail;
    end

    assign context_head[s] = stored_head;
    assign context_tail[s] = stored_tail;
  end

endmodule
