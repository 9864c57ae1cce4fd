// Directed cases that the main bench has no run for, driven through its own tasks so that its model checks every outcome
`timescale 1ns / 1ps

module directed_cases;

  localparam int ENTRIES = 24;
  localparam int RESET_CYCLES = 32;
  localparam int STALL_WAITERS = 2;
  localparam int OTHER_WAITERS = 5;
  localparam logic [2:0] OP_MISS = 3'd0;
  localparam int PARK_SNOOP = 1;
  localparam int FATE_DATA = 1;
  localparam int E_PARKED = 1;

  int stall_bank;
  int reset_bank;
  int reset_entry;
  bit running;
  int ours [$];

  function automatic bit is_ours(input int p);
    foreach (ours[i]) if (ours[i] == p) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int waiting(input int parks [$]);
    int count;
    count = 0;
    foreach (parks[i]) count += u_tb.p_unobs[parks[i]];
    return count;
  endfunction

  // Lines to one bank, each parked by its first miss; returns the parkings made
  task automatic park_lines(input int bank, input int lines, input int waiters, output int parks [$]);
    int first [$];
    int s;
    parks.delete();
    for (int n = 0; n < lines; n++) begin
      logic [45:0] address;
      address = u_tb.fresh_address(bank);
      s = u_tb.req_push(OP_MISS, 7'($urandom), 7'(n), address);
      repeat (waiters - 1) void'(u_tb.req_push(OP_MISS, 7'($urandom), 7'(n), address));
      first.push_back(s);
    end
    u_tb.wait_verdicts();
    foreach (first[i]) begin
      if (u_tb.r_code[first[i]] == PARK_SNOOP) begin
        parks.push_back(u_tb.w_park[first[i]]);
        ours.push_back(u_tb.w_park[first[i]]);
      end
    end
    // these cases send their own lines, so the run's line generator must not take these parkings up
    for (int i = u_tb.snoop_q.size() - 1; i >= 0; i--) begin
      if (is_ours(u_tb.w_park[u_tb.snoop_q[i]])) u_tb.snoop_q.delete(i);
    end
  endtask

  task automatic wait_copies(input int parks [$], input string what);
    int guard;
    guard = 0;
    while (waiting(parks) > 0 && guard < 1000) begin
      u_tb.step();
      guard++;
    end
    if (waiting(parks) > 0)
      u_tb.fail($sformatf("%s: %0d waiters without a copy after %0d cycles", what, waiting(parks), guard));
    foreach (parks[i])
      if (u_tb.p_fate[parks[i]] != FATE_DATA)
        u_tb.fail($sformatf("%s: line %h was not released with data", what, u_tb.p_addr[parks[i]]));
  endtask

  // Credit stall. Every entry of the bank parks a line and the lines come back while the receiver keeps
  // its credits. The other bank's copies use up the 8 granted, so the first line of this bank holds the
  // first-copy register and every later one waits in a buffer slot of its own, 24 slots at once.
  task automatic credit_stall();
    int parks [$];
    int other [$];
    int held;

    park_lines(stall_bank, ENTRIES, STALL_WAITERS, parks);
    park_lines((stall_bank + 1) % u_tb.banks, 1, OTHER_WAITERS, other);
    if (parks.size() != ENTRIES || other.size() != 1) begin
      u_tb.fail($sformatf("credit stall: %0d of %0d lines parked in bank %0d", parks.size(), ENTRIES, stall_bank));
      return;
    end

    u_tb.rcv_mode = 1;
    u_tb.release_line(other[0], 1'b1);
    u_tb.steps(30);
    foreach (parks[i]) u_tb.release_line(parks[i], i % 2 == 0);
    while (u_tb.lsend_q.size() > 0 || u_tb.sender_mid) u_tb.step();
    u_tb.steps(20);
    held = 0;
    foreach (parks[i])
      if (u_tb.p_fate[parks[i]] == FATE_DATA && u_tb.p_unobs[parks[i]] == STALL_WAITERS) held++;
    if (held != ENTRIES)
      u_tb.fail($sformatf("credit stall: %0d of %0d lines held in release in bank %0d", held, ENTRIES, stall_bank));

    u_tb.rcv_mode = 0;
    wait_copies(parks, "credit stall");
    wait_copies(other, "credit stall, other bank");
  endtask

  // Allocation at the reset edge. With entries 0 to reset_entry - 1 of the bank parked, a new line
  // taken at the edge just before core_rst_n falls reaches DEC (k+4) at the first edge of the bank's
  // reset (two synchronizer stages and the tile's reset register) and allocates entry reset_entry there.
  // Every entry must still leave the reset with generation 0, which the port checks see when the bank
  // parks all its entries again.
  task automatic reset_allocation();
    int filled [$];
    int refilled [$];
    int s;
    int guard;

    park_lines(reset_bank, reset_entry, 1, filled);
    if (filled.size() != reset_entry) begin
      u_tb.fail($sformatf("reset allocation: %0d of %0d lines parked in bank %0d", filled.size(), reset_entry, reset_bank));
      return;
    end
    foreach (filled[i])
      if (u_tb.p_entry[filled[i]] >= reset_entry)
        u_tb.fail($sformatf("reset allocation: a line took entry %0d of bank %0d", u_tb.p_entry[filled[i]], reset_bank));
    s = u_tb.req_push(OP_MISS, 7'($urandom), 7'(1), u_tb.fresh_address(reset_bank));
    guard = 0;
    while (u_tb.r_k[s] < 0 && guard < 100) begin
      u_tb.step();
      guard++;
    end
    u_tb.core_reset(RESET_CYCLES, 0, 0, 0, 0);
    u_tb.wait_link_up();

    park_lines(reset_bank, ENTRIES, 1, refilled);
    if (u_tb.e_state[reset_bank][reset_entry] != E_PARKED)
      u_tb.fail($sformatf("reset allocation: entry %0d of bank %0d did not park after the reset", reset_entry, reset_bank));
    foreach (refilled[i]) u_tb.release_line(refilled[i], i % 2 == 0);
    wait_copies(refilled, "reset allocation");
  endtask

  initial begin
    running = 1'b0;
    if ($value$plusargs("stall_bank=%d", stall_bank) && $value$plusargs("reset_bank=%d", reset_bank)
        && $value$plusargs("reset_entry=%d", reset_entry)) begin
      running = 1'b1;
      wait (u_tb.model_on && u_tb.csr_ctrl[0] == 1'b1);
      u_tb.steps(16);
      credit_stall();
      reset_allocation();
      running = 1'b0;
    end
  end

  final begin
    if (running) $display("BENCH FAIL directed cases still running at the end of the run");
  end

endmodule
