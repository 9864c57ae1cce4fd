// Oarlock self-checking top-level testbench
`timescale 1ns / 1ps

module oarlock_tb;

  // Sizes and encodings, restated so that the bench does not lean on the RTL package
  localparam int MAX_BANKS = 16;
  localparam int ENTRIES = 24;
  localparam int ROWS = 128;
  localparam int SLOTS = 32;
  localparam int LINE_CREDITS = 4;
  localparam int RSP_CREDITS = 8;
  localparam int VFIFO = 8;
  localparam int VERDICT_LIMIT = 7;
  localparam int RELEASE_LIMIT = 6;
  localparam int RESET_CYCLES = 32;
  localparam int CUT_WAITERS = 3;
  localparam int TICK_CYCLES = 256;
  localparam int TICK_SEARCH = 24;

  localparam logic [2:0] OP_MISS = 3'd0;
  localparam logic [2:0] OP_CANCEL = 3'd1;

  localparam int FORWARD = 0;
  localparam int PARK_SNOOP = 1;
  localparam int PARK = 2;
  localparam int RETURN = 3;
  localparam int CANCEL_DONE = 4;

  localparam logic [1:0] WRITEBACK = 2'd0;
  localparam logic [1:0] SNOOP_DATA = 2'd1;
  localparam logic [1:0] SNOOP_NODATA = 2'd2;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ID = 12'h00C;
  localparam logic [11:0] REG_REQUESTS = 12'h010;
  localparam logic [11:0] REG_PARKED = 12'h014;
  localparam logic [11:0] REG_FORWARDED = 12'h018;
  localparam logic [11:0] REG_RETURNED = 12'h01C;
  localparam logic [11:0] REG_RESPONSES = 12'h020;
  localparam logic [11:0] REG_DROPPED = 12'h024;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0020;
  localparam logic [31:0] TIMEOUT_DEFAULT = 32'h0000_1000;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // waiter outcomes and parking fates
  localparam int OUT_NONE = 0;
  localparam int OUT_DATA = 1;
  localparam int OUT_RETURN = 2;
  localparam int OUT_LOST = 3;
  localparam int FATE_PARKED = 0;
  localparam int FATE_DATA = 1;
  localparam int FATE_RETURN = 2;
  localparam int FATE_EITHER = 3;
  localparam int E_FREE = 0;
  localparam int E_PARKED = 1;
  localparam int E_LEAVING = 2;

  // Clocks
  real period_ns;
  logic core_clk;
  logic ctrl_clk;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      // ctrl_clk toggles first, so that core processes at this edge already see its new level
      ctrl_clk = ~ctrl_clk;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Device under test
  logic core_rst_n;
  logic ctrl_rst_n;
  logic req_valid;
  logic [95:0] req_data;
  logic req_ready;
  logic vrd_valid;
  logic [95:0] vrd_data;
  logic vrd_ready;
  logic lin_valid;
  logic [63:0] lin_hdr;
  logic [255:0] lin_data;
  logic lin_credit;
  logic lin_tx_up;
  logic lin_rx_up;
  logic rsp_valid;
  logic [63:0] rsp_hdr;
  logic [255:0] rsp_data;
  logic rsp_credit;
  logic rsp_tx_up;
  logic rsp_rx_up;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  oarlock dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_ready(vrd_ready),
    .lin_valid(lin_valid),
    .lin_hdr(lin_hdr),
    .lin_data(lin_data),
    .lin_credit(lin_credit),
    .lin_tx_up(lin_tx_up),
    .lin_rx_up(lin_rx_up),
    .rsp_valid(rsp_valid),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .rsp_tx_up(rsp_tx_up),
    .rsp_rx_up(rsp_rx_up),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed;
  bit trace_on;
  int errors;
  longint cycle;
  longint trace_base;
  int banks;
  bit checks_on;
  bit latency_checked;
  int max_verdict_latency;
  int max_release_latency;
  int release_checked_count;
  int max_outstanding_verdicts;

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic longint trace_edge(input longint edge_number);
    return edge_number - trace_base;
  endfunction

  function automatic int bank_of(input logic [45:0] addr);
    return int'(addr[7:0]) % banks;
  endfunction

  // Test thread timing: every step ends a quarter period after a core rising edge, after the
  // monitor has run and before the agents drive at the falling edge.
  task automatic step();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // After this, the next core rising edge is also a ctrl rising edge
  task automatic ctrl_step();
    do step(); while (ctrl_clk != 1'b0);
  endtask

  // Reset bookkeeping
  longint core_rst_fall;
  longint core_rst_rise;
  longint ctrl_rst_fall;
  longint ctrl_rst_rise;
  bit core_rst_pin_prev;
  bit ctrl_rst_pin_prev;
  int core_epoch;

  function automatic bit core_void_window(input longint edge_number);
    return edge_number >= core_rst_fall && edge_number <= core_rst_fall + 8;
  endfunction

  function automatic bit core_quiet_window(input longint edge_number);
    return !core_rst_pin_prev && edge_number > core_rst_fall + 8;
  endfunction

  // Request log, indexed by sequence number (the transaction id is the low 16 bits)
  longint r_k [int];
  logic [2:0] r_op [int];
  logic [6:0] r_requester [int];
  logic [6:0] r_owner [int];
  logic [45:0] r_addr [int];
  int r_bank [int];
  int r_code [int];
  logic [9:0] r_tag [int];
  longint r_vedge [int];
  int r_epoch [int];
  int next_seq;
  int txn_seq [int];
  int taken_seq [$];
  int vexp_q [$];
  int void_q [$];

  // Waiters (by request sequence number)
  int w_park [int];
  int w_pos [int];
  int w_out [int];

  // Parkings: one per PARK_SNOOP, with the waiters that joined it
  int p_bank [int];
  int p_entry [int];
  int p_gen [int];
  logic [45:0] p_addr [int];
  longint p_alloc [int];
  int p_fate [int];
  int p_count [int];
  int p_unobs [int];
  int p_head [int];
  longint p_j [int];
  longint p_head_load [int];
  logic [255:0] p_data0 [int];
  logic [255:0] p_data1 [int];
  int p_last_copy [int];
  int p_last_ret [int];
  bit p_lx_cancel [int];
  int next_park;
  int active_parks [$];

  // Match table image
  int e_state [MAX_BANKS][ENTRIES];
  int e_park [MAX_BANKS][ENTRIES];
  int e_gen [MAX_BANKS][ENTRIES];

  // Line log (lines taken by the device), indexed in take order
  longint l_j [int];
  logic [1:0] l_kind [int];
  logic [9:0] l_tag [int];
  logic [45:0] l_addr [int];
  int l_bank [int];
  logic [255:0] l_data0 [int];
  logic [255:0] l_data1 [int];
  int l_forced [int];
  bit l_cut [int];
  int line_park [int];
  int line_count;

  // Observed outcomes waiting for the model to catch up
  int o_kind [$];
  int o_seq [$];
  longint o_edge [$];
  longint o_load [$];
  logic [255:0] o_data0 [$];
  logic [255:0] o_data1 [$];

  // Model position
  longint model_t;
  int m_req;
  int m_line;
  bit model_on;

  // Register shadows and their history as seen by the core
  logic [31:0] csr_ctrl;
  logic [31:0] csr_timeout;
  longint ctrl_change_edge;
  logic [31:0] ctrl_before;
  longint timeout_change_edge;
  logic [31:0] timeout_before;

  // Counter images for the current core epoch
  int cnt_requests;
  int cnt_parked;
  int cnt_forwarded;
  int cnt_returned;
  int cnt_responses;
  int cnt_dropped_sure;
  int cnt_dropped_maybe;

  // Activity counters for the workload figures
  longint stat_requests;
  longint stat_line_beats;
  longint stat_rsp_beats;

  // Agents: request driver
  int req_q [$];
  bit req_taken;
  bit req_pause;

  // Transaction ids spread over all 16 bits, one to one with sequence numbers
  function automatic logic [15:0] txn_of(input int s);
    return (16'(s) * 16'd40503) ^ 16'hB6D3;
  endfunction

  function automatic int req_new(input logic [2:0] op, input logic [6:0] requester, input logic [6:0] owner,
                                 input logic [45:0] addr);
    int s;
    s = next_seq;
    next_seq++;
    r_op[s] = op;
    r_requester[s] = requester;
    r_owner[s] = owner;
    r_addr[s] = addr;
    r_bank[s] = bank_of(addr);
    r_code[s] = -1;
    r_tag[s] = '0;
    r_k[s] = -1;
    r_epoch[s] = core_epoch;
    w_park[s] = -1;
    w_pos[s] = -1;
    w_out[s] = OUT_NONE;
    txn_seq[txn_of(s)] = s;
    return s;
  endfunction

  function automatic int req_push(input logic [2:0] op, input logic [6:0] requester, input logic [6:0] owner,
                                  input logic [45:0] addr);
    int s;
    s = req_new(op, requester, owner, addr);
    req_q.push_back(s);
    return s;
  endfunction

  function automatic void req_idle(input int count);
    repeat (count) req_q.push_back(-1);
  endfunction

  function automatic logic [95:0] req_word(input int s);
    logic [95:0] word;
    word[2:0] = r_op[s];
    word[9:3] = r_requester[s];
    word[16:10] = r_owner[s];
    word[32:17] = txn_of(s);
    word[78:33] = r_addr[s];
    word[95:79] = 17'($urandom);
    return word;
  endfunction

  always @(negedge core_clk) begin
    if (req_valid && req_taken) begin
      void'(req_q.pop_front());
      req_valid = 1'b0;
    end
    req_taken = 1'b0;
    if (!req_valid && req_q.size() > 0 && req_q[0] < 0) begin
      // idle slot
      void'(req_q.pop_front());
      req_data = {$urandom, $urandom, $urandom};
    end else if (!req_valid && req_q.size() > 0 && !req_pause) begin
      req_data = req_word(req_q[0]);
      req_valid = 1'b1;
    end else if (req_q.size() == 0) begin
      req_valid = 1'b0;
      req_data = {$urandom, $urandom, $urandom};
    end
  end

  // Agents: verdict ready
  int vrd_ready_mode;
  int vrd_ready_percent;

  always @(negedge core_clk) begin
    case (vrd_ready_mode)
      0: vrd_ready = 1'b1;
      1: vrd_ready = 1'b0;
      default: vrd_ready = ($urandom % 100) < vrd_ready_percent;
    endcase
  end

  // Agents: line sender with its own credit count
  int lsend_q [$];
  logic [1:0] ls_kind [int];
  logic [9:0] ls_tag [int];
  logic [45:0] ls_addr [int];
  logic [255:0] ls_data0 [int];
  logic [255:0] ls_data1 [int];
  int next_line_id;
  int sender_credits;
  bit sender_mid;
  int sender_cur;
  bit sender_hold;
  bit sender_up;
  bit sender_garbage;
  int sender_mimic;
  int mimic_beats;

  function automatic int line_push(input logic [1:0] kind, input logic [9:0] tag, input logic [45:0] addr);
    int id;
    id = next_line_id;
    next_line_id++;
    ls_kind[id] = kind;
    ls_tag[id] = tag;
    ls_addr[id] = addr;
    ls_data0[id] = {$urandom, $urandom, $urandom, $urandom, $urandom, 16'(id), addr, 2'd0};
    ls_data1[id] = {$urandom, $urandom, $urandom, $urandom, $urandom, 16'(id), addr, 2'd1};
    lsend_q.push_back(id);
    return id;
  endfunction

  function automatic logic [63:0] line_header(input int id, input bit beat);
    logic [63:0] header;
    header = '0;
    header[1:0] = ls_kind[id];
    header[2] = beat;
    header[12:3] = ls_tag[id];
    header[58:13] = ls_addr[id];
    header[63:59] = 5'($urandom);
    return header;
  endfunction

  always @(negedge core_clk) begin
    lin_tx_up = sender_up;
    lin_valid = 1'b0;
    lin_hdr = {$urandom, $urandom};
    lin_data = {8{$urandom}};
    if (!sender_up || !lin_rx_up) begin
      // link down: credits are cleared and a line under way is given up
      sender_credits = 0;
      sender_mid = 1'b0;
      if (!sender_up && sender_garbage) lin_valid = $urandom % 2 == 0;
      // Headers of the line just given up, so that a beat ignored while the sender is down looks like its
      // beat 1. The first one comes at once, at the edge where beat 1 was due.
      if (!sender_up && sender_garbage && sender_mimic >= 0) begin
        if (mimic_beats == 0) lin_valid = 1'b1;
        lin_hdr = line_header(sender_mimic, mimic_beats == 0 || $urandom % 2 == 0);
        mimic_beats++;
      end
    end else if (sender_mid) begin
      lin_valid = 1'b1;
      lin_hdr = line_header(sender_cur, 1'b1);
      lin_data = ls_data1[sender_cur];
      sender_credits--;
      sender_mid = 1'b0;
    end else if (lsend_q.size() > 0 && sender_credits >= 2 && !sender_hold) begin
      sender_cur = lsend_q.pop_front();
      lin_valid = 1'b1;
      lin_hdr = line_header(sender_cur, 1'b0);
      lin_data = ls_data0[sender_cur];
      sender_credits--;
      sender_mid = 1'b1;
    end
  end

  // Agents: response receiver, 8 slots, one credit back per beat it consumes
  int rcv_outstanding;
  int rcv_held;
  int rcv_grant;
  int rcv_mode;
  bit rcv_link_prev;
  bit receiver_up;

  always @(negedge core_clk) begin
    bit link;
    rsp_rx_up = receiver_up;
    rsp_credit = 1'b0;
    link = rsp_tx_up && receiver_up;
    if (!link) begin
      rcv_outstanding = 0;
      rcv_held = 0;
      rcv_grant = 0;
    end else if (!rcv_link_prev) begin
      rcv_outstanding = 0;
      rcv_held = 0;
      rcv_grant = RSP_CREDITS;
    end
    rcv_link_prev = link;
    if (link) begin
      if (rcv_grant > 0) begin
        rsp_credit = 1'b1;
        rcv_grant--;
      end else if (rcv_held > 0 && (rcv_mode == 0 || (rcv_mode == 2 && $urandom % 3 == 0))) begin
        rsp_credit = 1'b1;
        rcv_held--;
      end
    end
  end

  // Agents: AXI ready signals on the ctrl clock
  bit bready_random;
  bit rready_random;

  always @(negedge core_clk) begin
    if (!ctrl_clk) begin
      axi_bready = bready_random ? $urandom % 2 == 0 : 1'b1;
      axi_rready = rready_random ? $urandom % 2 == 0 : 1'b1;
    end
  end

  // Monitor state
  bit vrd_prev_valid;
  bit vrd_prev_xfer;
  logic [95:0] vrd_prev_data;
  longint vrd_load;
  longint vrd_ready_low_edge;
  longint vrd_last_xfer;
  int verdict_exact_count;
  bit copy_open;
  logic [6:0] copy_requester;
  logic [15:0] copy_txn;
  logic [255:0] copy_data0;
  longint copy_load;
  bit copy_lost;
  bit line_mid;
  bit lin_up_prev;
  longint lin_pulses;
  longint lin_beats;
  int lin_grant_run;
  bit lin_grant_done;
  longint rsp_rx_low_edge;
  int credit_history [65536];
  bit bvalid_prev;
  bit rvalid_prev;
  logic [1:0] bresp_prev;
  logic [33:0] r_prev;
  logic [1:0] b_exp_q [$];
  logic [1:0] r_exp_q [$];
  logic [31:0] r_result_data [$];
  logic [1:0] r_result_resp [$];
  longint ctrl_edges;
  int aw_open;
  int w_open;
  int ar_open;

  // Copies in the order sent (sequence number and beat 0 load edge)
  int copy_log_seq [$];
  longint copy_log_load [$];

  // PARK_SNOOP verdicts for the traffic generators (sequence numbers)
  int snoop_q [$];

  function automatic void trace_line(input string text);
    if (trace_on) $display("T %0d %s", trace_edge(cycle), text);
  endfunction

  function automatic bit outputs_unknown();
    return $isunknown({req_ready, vrd_valid, lin_credit, lin_rx_up, rsp_valid, rsp_tx_up,
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid});
  endfunction

  // Reset rules at the ports
  function automatic void check_reset_ports();
    if (core_quiet_window(cycle)) begin
      if (req_ready || vrd_valid || rsp_valid || lin_credit || lin_rx_up || rsp_tx_up)
        fail($sformatf("core port active during core reset: req_ready %b vrd_valid %b rsp_valid %b lin_credit %b lin_rx_up %b rsp_tx_up %b",
                       req_ready, vrd_valid, rsp_valid, lin_credit, lin_rx_up, rsp_tx_up));
    end
    if (!ctrl_rst_pin_prev && cycle > ctrl_rst_fall + 10) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("AXI port active during ctrl reset");
    end
  endfunction

  // Request channel
  function automatic void monitor_request();
    int s;
    if (!(req_valid && req_ready)) return;
    if (req_q.size() == 0 || req_q[0] < 0) begin
      fail("request taken that the bench did not present");
      return;
    end
    s = req_q[0];
    req_taken = 1'b1;
    if (core_void_window(cycle) || !core_rst_pin_prev) begin
      r_code[s] = -2;
      return;
    end
    r_k[s] = cycle;
    r_epoch[s] = core_epoch;
    taken_seq.push_back(s);
    vexp_q.push_back(s);
    cnt_requests++;
    stat_requests++;
    trace_line($sformatf("REQ %0h %0h %0h %0h", r_op[s], r_requester[s], txn_of(s), r_addr[s]));
  endfunction

  // Verdict channel
  function automatic void monitor_verdict();
    int code;
    int s;
    logic [15:0] txn;
    logic [9:0] tag;
    int latency;
    longint clear_edge;
    if (!vrd_ready) vrd_ready_low_edge = cycle;
    if (vrd_valid) begin
      if (vrd_prev_valid && !vrd_prev_xfer && vrd_data !== vrd_prev_data)
        fail("vrd_data changed while vrd_valid was held without vrd_ready");
      if (!vrd_prev_valid || vrd_prev_xfer) vrd_load = cycle - 1;
    end
    vrd_prev_valid = vrd_valid;
    vrd_prev_xfer = vrd_valid && vrd_ready;
    vrd_prev_data = vrd_data;
    if (!(vrd_valid && vrd_ready)) return;
    clear_edge = vrd_last_xfer;
    vrd_last_xfer = cycle;

    code = int'(vrd_data[2:0]);
    txn = vrd_data[32:17];
    tag = vrd_data[88:79];
    if (vrd_data[16:10] != 0 || vrd_data[95:89] != 0)
      fail($sformatf("verdict reserved bits not zero: %h", vrd_data));
    if (code != PARK_SNOOP && tag != 0)
      fail($sformatf("verdict code %0d carries a snoop tag %h", code, tag));
    trace_line($sformatf("VRD %0h %0h %0h %0h %0h", code, vrd_data[9:3], txn, vrd_data[78:33], tag));

    if (core_void_window(cycle)) begin
      if (code != RETURN && void_q.size() > 0 && txn_seq.exists(txn) && void_q[0] == txn_seq[txn])
        void'(void_q.pop_front());
      return;
    end

    if (code == RETURN) begin
      if (!txn_seq.exists(txn)) begin
        fail($sformatf("RETURN for unknown transaction %h", txn));
        return;
      end
      s = txn_seq[txn];
      if (vrd_data[9:3] != r_requester[s] || vrd_data[78:33] != r_addr[s])
        fail($sformatf("RETURN for txn %h echoes requester %h address %h, expected %h %h",
                       txn, vrd_data[9:3], vrd_data[78:33], r_requester[s], r_addr[s]));
      cnt_returned++;
      o_kind.push_back(OUT_RETURN);
      o_seq.push_back(s);
      o_edge.push_back(cycle);
      o_load.push_back(vrd_load);
      o_data0.push_back('0);
      o_data1.push_back('0);
      return;
    end

    if (vexp_q.size() == 0) begin
      fail($sformatf("verdict %0d for txn %h with no request outstanding", code, txn));
      return;
    end
    s = vexp_q.pop_front();
    if (txn != txn_of(s) || vrd_data[9:3] != r_requester[s] || vrd_data[78:33] != r_addr[s]) begin
      fail($sformatf("verdict out of order or corrupt: got txn %h requester %h address %h, expected txn %h requester %h address %h",
                     txn, vrd_data[9:3], vrd_data[78:33], txn_of(s), r_requester[s], r_addr[s]));
    end
    case (r_op[s])
      OP_MISS: if (code != FORWARD && code != PARK_SNOOP && code != PARK)
        fail($sformatf("MISS txn %h got verdict code %0d", txn, code));
      OP_CANCEL: if (code != CANCEL_DONE)
        fail($sformatf("CANCEL txn %h got verdict code %0d", txn, code));
      default: if (code != FORWARD)
        fail($sformatf("reserved opcode %0d txn %h got verdict code %0d", r_op[s], txn, code));
    endcase
    if (code == PARK_SNOOP) begin
      if (int'(tag[3:0]) != r_bank[s] || int'(tag[8:4]) >= ENTRIES)
        fail($sformatf("PARK_SNOOP txn %h has tag %h for bank %0d", txn, tag, r_bank[s]));
      snoop_q.push_back(s);
    end
    latency = int'(vrd_load - r_k[s]);
    // The verdict before this one had left by k+6, so nothing was queued ahead of it
    if (clear_edge <= r_k[s] + 6) begin
      verdict_exact_count++;
      if (latency != 6)
        fail($sformatf("verdict latency %0d for txn %h taken at %0d, with the verdict port clear since %0d",
                       latency, txn, trace_edge(r_k[s]), trace_edge(clear_edge)));
    end
    if (latency_checked && vrd_ready_low_edge < r_k[s] - 16) begin
      if (latency > max_verdict_latency) max_verdict_latency = latency;
      if (latency > VERDICT_LIMIT)
        fail($sformatf("verdict latency %0d for txn %h taken at %0d", latency, txn, r_k[s]));
    end
    r_code[s] = code;
    r_tag[s] = tag;
    r_vedge[s] = cycle;
    if (code == FORWARD) cnt_forwarded++;
    if (code == PARK || code == PARK_SNOOP) cnt_parked++;
  endfunction

  // Line channel and its credits
  function automatic void monitor_line();
    bit up;
    int id;
    up = lin_rx_up && lin_tx_up;
    if (up && !lin_up_prev) begin
      lin_pulses = 0;
      lin_beats = 0;
      lin_grant_run = 0;
      lin_grant_done = 1'b0;
    end
    lin_up_prev = up;

    if (lin_credit && !lin_rx_up) fail("lin_credit pulse while lin_rx_up is low");
    if (lin_credit && up) begin
      sender_credits++;
      lin_pulses++;
      if (!lin_grant_done) lin_grant_run++;
      if (sender_credits > LINE_CREDITS) fail($sformatf("line sender holds %0d credits", sender_credits));
    end else if (!lin_grant_done && lin_grant_run > 0) begin
      lin_grant_done = 1'b1;
      if (lin_grant_run < LINE_CREDITS)
        fail($sformatf("initial line credits came as a run of %0d pulses", lin_grant_run));
    end
    if (lin_grant_run >= LINE_CREDITS) lin_grant_done = 1'b1;
    if (up && lin_pulses > LINE_CREDITS + lin_beats)
      fail($sformatf("%0d line credits granted for %0d beats taken", lin_pulses, lin_beats));

    // a beat 0 whose beat 1 is not taken at the next edge is a cut line
    if (line_mid && !(lin_valid && lin_tx_up && lin_rx_up && lin_hdr[2])) begin
      line_mid = 1'b0;
      if (!core_void_window(cycle)) begin
        l_cut[line_count] = 1'b1;
        line_count++;
      end
    end
    if (!(lin_valid && lin_tx_up && lin_rx_up)) return;
    id = sender_cur;
    lin_beats++;
    stat_line_beats++;
    trace_line($sformatf("LIN %0h %0h %0h %0h %0h", lin_hdr[1:0], lin_hdr[2], lin_hdr[12:3], lin_hdr[58:13], lin_data[63:0]));
    if (core_void_window(cycle)) return;
    if (!lin_hdr[2]) begin
      l_j[line_count] = cycle;
      l_kind[line_count] = lin_hdr[1:0];
      l_tag[line_count] = lin_hdr[12:3];
      l_addr[line_count] = lin_hdr[58:13];
      l_bank[line_count] = bank_of(lin_hdr[58:13]);
      l_data0[line_count] = lin_data;
      l_data1[line_count] = '0;
      l_forced[line_count] = -1;
      l_cut[line_count] = 1'b0;
      line_mid = 1'b1;
    end else begin
      if (!line_mid) fail("line beat 1 without beat 0");
      l_data1[line_count] = lin_data;
      line_count++;
      line_mid = 1'b0;
    end
  endfunction

  // Response channel and its credits
  function automatic void monitor_response();
    bit link;
    int s;
    logic [15:0] txn;
    link = receiver_up && rsp_tx_up;
    if (!receiver_up) begin
      if (rsp_rx_low_edge < 0) rsp_rx_low_edge = cycle;
    end else begin
      rsp_rx_low_edge = -1;
    end
    credit_history[cycle % 65536] = rcv_outstanding;

    if (rsp_valid) begin
      stat_rsp_beats++;
      trace_line($sformatf("RSP %0h %0h %0h %0h", rsp_hdr[23], rsp_hdr[6:0], rsp_hdr[22:7], rsp_data[63:0]));
      if (rsp_hdr[63:24] != 0) fail($sformatf("response header reserved bits not zero: %h", rsp_hdr));
      if (!receiver_up && rsp_rx_low_edge >= 0 && cycle > rsp_rx_low_edge + 5)
        fail("response beat sent while rsp_rx_up has been low");
      if (link) begin
        if (rcv_outstanding <= 0) fail("response beat sent without a credit");
        else rcv_outstanding--;
        rcv_held++;
      end
      if (!rsp_hdr[23]) begin
        if (copy_open) fail("response copy with beat 0 not followed by beat 1");
        copy_open = 1'b1;
        copy_requester = rsp_hdr[6:0];
        copy_txn = rsp_hdr[22:7];
        copy_data0 = rsp_data;
        copy_load = cycle - 1;
        copy_lost = !link;
      end else begin
        if (!copy_open) fail("response beat 1 without beat 0");
        else if (copy_requester != rsp_hdr[6:0] || copy_txn != rsp_hdr[22:7])
          fail("response beat 1 belongs to another waiter than beat 0");
        else if (!core_void_window(cycle)) begin
          cnt_responses++;
          txn = copy_txn;
          if (!txn_seq.exists(txn)) fail($sformatf("response for unknown transaction %h", txn));
          else begin
            s = txn_seq[txn];
            if (r_requester[s] != copy_requester)
              fail($sformatf("response for txn %h carries requester %h, expected %h", txn, copy_requester, r_requester[s]));
            copy_log_seq.push_back(s);
            copy_log_load.push_back(copy_load);
            o_kind.push_back((copy_lost || !link) ? OUT_LOST : OUT_DATA);
            o_seq.push_back(s);
            o_edge.push_back(cycle);
            o_load.push_back(copy_load);
            o_data0.push_back(copy_data0);
            o_data1.push_back(rsp_data);
          end
        end
        copy_open = 1'b0;
      end
    end else if (copy_open) begin
      if (!receiver_up || (rsp_rx_low_edge >= 0 && cycle <= rsp_rx_low_edge + 5)) begin
        // the receiver went down between the beats, so the copy is lost
        if (txn_seq.exists(copy_txn)) begin
          o_kind.push_back(OUT_LOST);
          o_seq.push_back(txn_seq[copy_txn]);
          o_edge.push_back(cycle);
          o_load.push_back(copy_load);
          o_data0.push_back('0);
          o_data1.push_back('0);
        end
      end else if (!core_void_window(cycle)) fail("response beat 1 did not follow beat 0");
      copy_open = 1'b0;
    end
    if (rsp_credit && link) rcv_outstanding++;
  endfunction

  // AXI responses at ctrl rising edges
  function automatic void monitor_axi();
    if (axi_bvalid && bvalid_prev && !axi_bready && axi_bresp != bresp_prev) fail("axi_bresp changed while held");
    if (axi_rvalid && rvalid_prev && !axi_rready && {axi_rresp, axi_rdata} != r_prev) fail("axi R channel changed while held");
    // responses around a ctrl reset belong to accesses that the reset cancelled
    if (!ctrl_rst_n || (cycle >= ctrl_rst_fall && cycle <= ctrl_rst_fall + 12)) begin
      bvalid_prev = 1'b0;
      rvalid_prev = 1'b0;
      aw_open = 0;
      w_open = 0;
      ar_open = 0;
      return;
    end
    // one write and one read at a time: the next address or data is taken only once the response has gone
    if (axi_bvalid && axi_bready) begin
      if (aw_open > 0) aw_open--;
      if (w_open > 0) w_open--;
    end
    if (axi_rvalid && axi_rready && ar_open > 0) ar_open--;
    if (axi_awvalid && axi_awready) begin
      if (aw_open > 0) fail("write address taken while an earlier write had no response");
      aw_open++;
    end
    if (axi_wvalid && axi_wready) begin
      if (w_open > 0) fail("write data taken while an earlier write had no response");
      w_open++;
    end
    if (axi_arvalid && axi_arready) begin
      if (ar_open > 0) fail("read address taken while an earlier read had no response");
      ar_open++;
    end
    if (axi_bvalid && axi_bready) begin
      if (b_exp_q.size() == 0) fail("AXI write response with no write outstanding");
      else begin
        logic [1:0] expected;
        expected = b_exp_q.pop_front();
        if (axi_bresp != expected) fail($sformatf("bresp %0d, expected %0d", axi_bresp, expected));
      end
    end
    if (axi_rvalid && axi_rready) begin
      if (r_exp_q.size() == 0) fail("AXI read response with no read outstanding");
      else begin
        logic [1:0] expected;
        expected = r_exp_q.pop_front();
        if (axi_rresp != expected) fail($sformatf("rresp %0d, expected %0d", axi_rresp, expected));
        r_result_data.push_back(axi_rdata);
        r_result_resp.push_back(axi_rresp);
      end
    end
    bvalid_prev = axi_bvalid && !axi_bready;
    rvalid_prev = axi_rvalid && !axi_rready;
    bresp_prev = axi_bresp;
    r_prev = {axi_rresp, axi_rdata};
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_pin_prev && !core_rst_n) core_rst_fall = cycle;
    if (!core_rst_pin_prev && core_rst_n) core_rst_rise = cycle;
    if (ctrl_rst_pin_prev && !ctrl_rst_n && ctrl_clk) ctrl_rst_fall = cycle;
    if (!ctrl_rst_pin_prev && ctrl_rst_n && ctrl_clk) ctrl_rst_rise = cycle;
    if (checks_on) begin
      if (outputs_unknown()) fail("control output unknown after reset");
      check_reset_ports();
      monitor_request();
      monitor_verdict();
      monitor_line();
      monitor_response();
      if (ctrl_clk) monitor_axi();
      if (vexp_q.size() > max_outstanding_verdicts) max_outstanding_verdicts = vexp_q.size();
      if (vexp_q.size() > VFIFO + 1) fail($sformatf("%0d requests taken without a verdict delivered", vexp_q.size()));
      if (model_on) model_advance();
    end
    if (ctrl_clk) ctrl_edges++;
    core_rst_pin_prev = core_rst_n;
    if (ctrl_clk) ctrl_rst_pin_prev = ctrl_rst_n;
  end

  // ---------------------------------------------------------------------------------------------
  // Reference of the match tables. It follows the request pipeline (DEC at k+4) and the line
  // pipeline (LX at j+1, LM at j+2) in edge order. Where the specification leaves the outcome
  // open, or the bench cannot see an internal event (timeout tick, row and slot release), it
  // accepts every allowed answer and learns the state from what the device does next.

  function automatic int timeout_ticks(input longint t);
    logic [31:0] value;
    value = (t >= timeout_change_edge + 8) ? csr_timeout : timeout_before;
    return int'(value[15:8]);
  endfunction

  function automatic bit in_timeout_window(input int p, input longint t);
    int ticks;
    ticks = timeout_ticks(t);
    if (ticks == 0) return 1'b0;
    return t >= p_alloc[p] + longint'(ticks - 1) * 256 - 3;
  endfunction

  function automatic bit past_timeout_window(input int p, input longint t);
    int ticks;
    ticks = timeout_ticks(t);
    if (ticks == 0) return 1'b0;
    return t > p_alloc[p] + longint'(ticks) * 256 + 3;
  endfunction

  // park_enable and park_all, each 0, 1 or 2 (either) at edge t
  function automatic void ctrl_at(input longint t, output int enable, output int all);
    logic [31:0] now;
    now = csr_ctrl;
    if (t >= ctrl_change_edge - 1 && t <= ctrl_change_edge + 16) begin
      enable = (now[0] == ctrl_before[0]) ? int'(now[0]) : 2;
      all = (now[1] == ctrl_before[1]) ? int'(now[1]) : 2;
    end else if (t < ctrl_change_edge - 1) begin
      enable = int'(ctrl_before[0]);
      all = int'(ctrl_before[1]);
    end else begin
      enable = int'(now[0]);
      all = int'(now[1]);
    end
  endfunction

  function automatic void rows_in_use(input int b, output int low, output int high);
    int parked;
    int released;
    int returning;
    int lists;
    lists = 0;
    parked = 0;
    released = 0;
    returning = 0;
    foreach (active_parks[i]) begin
      int p;
      p = active_parks[i];
      if (p_bank[p] != b || p_unobs[p] == 0) continue;
      if (p_fate[p] != FATE_PARKED) lists++;
      // a waiter list holds one row more than its waiters, hence the two free rows of a PARK_SNOOP
      if (p_fate[p] == FATE_PARKED) parked += p_unobs[p] + 1;
      else if (p_fate[p] == FATE_DATA) released += p_unobs[p] + 1;
      else returning += p_unobs[p] + 1;
    end
    high = parked + released + returning;
    // rows of lists in release or return may be freed as soon as they are read, which the ports do not show
    low = parked + ((released > 3 + 2 * lists) ? released - 3 - 2 * lists : 0)
          + ((returning > 12 + 2 * lists) ? returning - 12 - 2 * lists : 0);
  endfunction

  function automatic void slots_in_use(input int b, output int low, output int high);
    int sure;
    int few;
    sure = 0;
    few = 0;
    high = 0;
    foreach (active_parks[i]) begin
      int p;
      p = active_parks[i];
      if (p_bank[p] != b || p_unobs[p] == 0) continue;
      if (p_fate[p] == FATE_DATA || p_fate[p] == FATE_EITHER) high++;
      if (p_fate[p] == FATE_DATA && p_unobs[p] >= 3) sure++;
      else if (p_fate[p] == FATE_DATA) few++;
    end
    low = sure + ((few > 2) ? few - 2 : 0);
  endfunction

  function automatic int find_parked(input int b, input logic [45:0] addr);
    for (int e = 0; e < ENTRIES; e++)
      if (e_state[b][e] == E_PARKED && p_addr[e_park[b][e]] == addr) return e;
    return -1;
  endfunction

  function automatic bit leaving_match(input int b, input logic [45:0] addr);
    for (int e = 0; e < ENTRIES; e++)
      if (e_state[b][e] == E_LEAVING && e_park[b][e] >= 0 && p_addr[e_park[b][e]] == addr) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit writeback_near(input int b, input logic [45:0] addr, input longint t);
    for (int i = line_count - 1; i >= 0; i--) begin
      if (l_j[i] < t - 8) break;
      if (l_j[i] <= t - 2 && l_kind[i] == WRITEBACK && !l_cut[i] && l_bank[i] == b && l_addr[i] == addr) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Entry that a line matches at its LX compare, or -1
  function automatic int line_match(input int li);
    int b;
    int e;
    b = l_bank[li];
    if (l_forced[li] >= 0) return l_forced[li];
    if (l_kind[li] == WRITEBACK) begin
      e = find_parked(b, l_addr[li]);
      return (e >= 0) ? e_park[b][e] : -1;
    end
    if (l_kind[li] == SNOOP_DATA || l_kind[li] == SNOOP_NODATA) begin
      e = int'(l_tag[li][8:4]);
      if (int'(l_tag[li][3:0]) != b || e >= ENTRIES) return -1;
      if (e_state[b][e] != E_PARKED) return -1;
      if (p_gen[e_park[b][e]] != int'(l_tag[li][9]) || p_addr[e_park[b][e]] != l_addr[li]) return -1;
      return e_park[b][e];
    end
    return -1;
  endfunction

  function automatic void entry_leaves(input int p, input int fate);
    int b;
    int e;
    b = p_bank[p];
    e = p_entry[p];
    p_fate[p] = fate;
    if (e_park[b][e] == p && e_state[b][e] == E_PARKED) e_state[b][e] = (fate == FATE_DATA) ? E_FREE : E_LEAVING;
    if (e_state[b][e] == E_FREE) e_park[b][e] = -1;
  endfunction

  function automatic void append_waiter(input int p, input int s);
    w_park[s] = p;
    w_pos[s] = p_count[p];
    if (p_count[p] == 0) p_head[p] = s;
    p_count[p]++;
    p_unobs[p]++;
  endfunction

  function automatic void model_dec(input int s, input longint t, input int lm_park, input int lx_line);
    int b;
    int e;
    int p;
    int code;
    int allowed;
    int enable;
    int all;
    int row_low;
    int row_high;
    bit free_sure;
    bit free_maybe;
    bit can_alloc;
    bit must_alloc;
    logic [45:0] addr;
    b = r_bank[s];
    addr = r_addr[s];
    code = r_code[s];
    allowed = 0;
    e = -1;
    p = -1;
    rows_in_use(b, row_low, row_high);

    if (r_op[s] == OP_MISS) begin
      e = find_parked(b, addr);
      if (e >= 0) p = e_park[b][e];
      if (writeback_near(b, addr, t)) allowed = 1 << FORWARD;
      else if (e >= 0) begin
        if (p == lm_park) allowed = 1 << FORWARD;
        else begin
          if (ROWS - row_low >= 1) allowed |= 1 << PARK;
          if (ROWS - row_high < 1 || in_timeout_window(p, t)) allowed |= 1 << FORWARD;
          // an entry in its timeout window may already be gone, and the line parks afresh
          if (in_timeout_window(p, t) && ROWS - row_low >= 2) allowed |= 1 << PARK_SNOOP;
        end
      end else begin
        ctrl_at(t, enable, all);
        free_sure = 1'b0;
        free_maybe = 1'b0;
        for (int x = 0; x < ENTRIES; x++) begin
          if (e_state[b][x] == E_FREE) free_sure = 1'b1;
          if (e_state[b][x] != E_PARKED || in_timeout_window(e_park[b][x], t)) free_maybe = 1'b1;
        end
        can_alloc = enable != 0 && free_maybe && ROWS - row_low >= 2;
        must_alloc = enable == 1 && all == 1 && free_sure && ROWS - row_high >= 2 && !leaving_match(b, addr);
        if (can_alloc) allowed |= 1 << PARK_SNOOP;
        if (!must_alloc) allowed |= 1 << FORWARD;
      end
    end else if (r_op[s] == OP_CANCEL) begin
      allowed = 1 << CANCEL_DONE;
    end else begin
      allowed = 1 << FORWARD;
    end

    if (((allowed >> code) & 1) == 0) begin
      fail($sformatf("txn %h (op %0d, bank %0d, address %h, taken at %0d) got verdict %0d, allowed set %b",
                     txn_of(s), r_op[s], b, addr, trace_edge(r_k[s]), code, allowed));
    end

    if (r_op[s] == OP_MISS) begin
      if (code == PARK && p >= 0) append_waiter(p, s);
      if (code == FORWARD && p >= 0 && p != lm_park && ROWS - row_high >= 1 && in_timeout_window(p, t)
          && !writeback_near(b, addr, t))
        entry_leaves(p, FATE_RETURN);
      if (code == PARK_SNOOP) begin
        int te;
        int tg;
        if (p >= 0) entry_leaves(p, FATE_RETURN);
        te = int'(r_tag[s][8:4]);
        tg = int'(r_tag[s][9]);
        if (te < ENTRIES) begin
          // an entry that timed out is free once its RETURNs have left the bank
          if (e_state[b][te] == E_PARKED && in_timeout_window(e_park[b][te], t))
            entry_leaves(e_park[b][te], FATE_RETURN);
          if (e_state[b][te] == E_PARKED)
            fail($sformatf("PARK_SNOOP txn %h allocated entry %0d of bank %0d, which holds a parked line", txn_of(s), te, b));
          for (int x = 0; x < te; x++)
            if (e_state[b][x] == E_FREE)
              fail($sformatf("PARK_SNOOP txn %h took entry %0d while entry %0d was free", txn_of(s), te, x));
          if (e_gen[b][te] >= 0 && e_gen[b][te] == tg)
            fail($sformatf("PARK_SNOOP txn %h: generation of entry %0d did not toggle", txn_of(s), te));
          p = next_park;
          next_park++;
          p_bank[p] = b;
          p_entry[p] = te;
          p_gen[p] = tg;
          p_addr[p] = addr;
          p_alloc[p] = t;
          p_fate[p] = FATE_PARKED;
          p_count[p] = 0;
          p_unobs[p] = 0;
          p_head[p] = -1;
          p_j[p] = -1;
          p_head_load[p] = -1;
          p_last_copy[p] = -1;
          p_last_ret[p] = -1;
          p_lx_cancel[p] = 1'b0;
          active_parks.push_back(p);
          e_state[b][te] = E_PARKED;
          e_park[b][te] = p;
          e_gen[b][te] = tg;
          append_waiter(p, s);
        end
      end
    end

    if (r_op[s] == OP_CANCEL) begin
      e = find_parked(b, addr);
      if (e >= 0) begin
        p = e_park[b][e];
        if (p != lm_park) begin
          if (lx_line >= 0 && line_match(lx_line) == p) begin
            // the line was compared against the entry in this same cycle
            l_forced[lx_line] = p;
            entry_leaves(p, FATE_EITHER);
          end else if (in_timeout_window(p, t)) entry_leaves(p, FATE_EITHER);
          else entry_leaves(p, FATE_RETURN);
        end
      end
    end
  endfunction

  function automatic void model_line(input int li, input int p, input longint t);
    int low;
    int high;
    bit unsure;
    // A cut line is dropped and counted once. The entry it matches returns its waiters, with no copy and no
    // writeback history, whether or not a CANCEL or the timeout took the entry at the same edge.
    if (l_cut[li]) begin
      line_park[li] = -1;
      cnt_dropped_sure++;
      if (p >= 0) entry_leaves(p, FATE_RETURN);
      return;
    end
    line_park[li] = p;
    if (p < 0) begin
      cnt_dropped_sure++;
      return;
    end
    unsure = l_forced[li] >= 0 || in_timeout_window(p, t - 1);
    if (l_kind[li] == SNOOP_NODATA) begin
      entry_leaves(p, unsure ? FATE_EITHER : FATE_RETURN);
      p_j[p] = l_j[li];
      p_data0[p] = l_data0[li];
      p_data1[p] = l_data1[li];
      return;
    end
    slots_in_use(p_bank[p], low, high);
    p_j[p] = l_j[li];
    p_data0[p] = l_data0[li];
    p_data1[p] = l_data1[li];
    if (!unsure && high < SLOTS) entry_leaves(p, FATE_DATA);
    else if (!unsure && low >= SLOTS) begin
      entry_leaves(p, FATE_RETURN);
      cnt_dropped_sure++;
    end else begin
      entry_leaves(p, FATE_EITHER);
      cnt_dropped_maybe++;
    end
  endfunction

  function automatic int credits_low(input longint from_edge, input longint to_edge);
    int low;
    low = 1000;
    for (longint x = from_edge; x <= to_edge; x++)
      if (credit_history[x % 65536] < low) low = credit_history[x % 65536];
    return low;
  endfunction

  function automatic void retire_if_done(input int p);
    int b;
    int e;
    if (p_unobs[p] != 0 || p_fate[p] == FATE_PARKED) return;
    foreach (active_parks[i]) if (active_parks[i] == p) begin
      active_parks.delete(i);
      break;
    end
    b = p_bank[p];
    e = p_entry[p];
    if (e_park[b][e] == p && e_state[b][e] == E_LEAVING) begin
      e_state[b][e] = E_FREE;
      e_park[b][e] = -1;
    end
  endfunction

  // Start of the run of first copies that line p queued behind. Each line's first copy may wait for
  // first copies of lines that came in before it and had not left yet, and those for older ones in turn.
  // While lines come in every other cycle the response port has no spare cycle, so a delay from a credit
  // outage passes down the whole run. The limit therefore applies where credits were available over it.
  function automatic longint release_window_start(input int p);
    longint start;
    start = p_j[p];
    for (int li = line_count - 1; li >= 0; li--) begin
      int q;
      if (!line_park.exists(li) || l_j[li] >= start) continue;
      if (l_j[li] < p_j[p] - 60000) break;
      q = line_park[li];
      if (q < 0 || q == p) continue;
      if ((p_head_load[q] < 0 && p_fate[q] != FATE_RETURN) || p_head_load[q] > start) start = l_j[li];
    end
    return start;
  endfunction

  function automatic void model_observe(input int kind, input int s, input longint edge_number, input longint load,
                                        input logic [255:0] data0, input logic [255:0] data1);
    int p;
    int latency;
    p = w_park[s];
    if (p < 0) begin
      fail($sformatf("outcome %0d for txn %h, which never parked", kind, txn_of(s)));
      return;
    end
    if (w_out[s] != OUT_NONE) begin
      fail($sformatf("second outcome %0d for txn %h (first was %0d)", kind, txn_of(s), w_out[s]));
      return;
    end
    if (s == p_head[p]) p_head_load[p] = (kind == OUT_DATA) ? load : edge_number;
    if (kind == OUT_LOST) begin
      w_out[s] = OUT_LOST;
      p_unobs[p]--;
      retire_if_done(p);
      return;
    end
    if (kind == OUT_DATA) begin
      if (p_fate[p] == FATE_PARKED) fail($sformatf("response for txn %h before any line released it", txn_of(s)));
      else if (p_fate[p] == FATE_RETURN) fail($sformatf("response for txn %h, whose line was returned", txn_of(s)));
      else begin
        if (data0 != p_data0[p] || data1 != p_data1[p])
          fail($sformatf("response data for txn %h is not its line's data", txn_of(s)));
        if (w_pos[s] < p_last_copy[p])
          fail($sformatf("response for txn %h out of arrival order", txn_of(s)));
        p_last_copy[p] = w_pos[s];
        p_fate[p] = FATE_DATA;
        if (s == p_head[p] && p_j[p] >= 0) begin
          latency = int'(load - p_j[p]);
          // The limit holds while credits are available and the bank's first-copy register is free. A
          // first copy still waiting from an earlier line can hold that register or the collector, so
          // credits must have been available since the oldest such line came in, with two beats of margin
          // for a copy under way and the credit pin register.
          if (load - p_j[p] < 60000 && credits_low(release_window_start(p), p_j[p] + RELEASE_LIMIT) >= 4) begin
            release_checked_count++;
            if (latency > max_release_latency) max_release_latency = latency;
            if (latency > RELEASE_LIMIT)
              fail($sformatf("release latency %0d for txn %h (line taken at %0d)", latency, txn_of(s), trace_edge(p_j[p])));
          end
        end
      end
      w_out[s] = OUT_DATA;
    end else begin
      if (p_fate[p] == FATE_PARKED) begin
        if (in_timeout_window(p, edge_number)) entry_leaves(p, FATE_RETURN);
        else fail($sformatf("RETURN for txn %h whose line was neither cancelled, dropped nor timed out", txn_of(s)));
      end
      if (p_fate[p] == FATE_DATA) fail($sformatf("RETURN for txn %h, whose line was released with data", txn_of(s)));
      if (w_pos[s] < p_last_ret[p]) fail($sformatf("RETURN for txn %h out of arrival order", txn_of(s)));
      p_last_ret[p] = w_pos[s];
      p_fate[p] = FATE_RETURN;
      w_out[s] = OUT_RETURN;
    end
    p_unobs[p]--;
    retire_if_done(p);
  endfunction

  function automatic void model_edge(input longint t);
    int li;
    int lx;
    int lm_park;
    int s;
    // timeouts whose window has passed
    foreach (active_parks[i]) begin
      int p;
      p = active_parks[i];
      if (p_fate[p] == FATE_PARKED && past_timeout_window(p, t)) entry_leaves(p, FATE_RETURN);
    end

    li = -1;
    lx = -1;
    lm_park = -1;
    if (m_line < line_count && l_j[m_line] + 2 == t) li = m_line;
    if (m_line < line_count && l_j[m_line] + 1 == t) lx = m_line;
    if (li >= 0) lm_park = line_match(li);

    while (m_req < taken_seq.size() && (r_k[taken_seq[m_req]] + 4 <= t || r_code[taken_seq[m_req]] == -2)) begin
      s = taken_seq[m_req];
      if (r_code[s] >= 0) model_dec(s, t, lm_park, lx);
      m_req++;
    end

    if (li >= 0) begin
      model_line(li, lm_park, t);
      m_line++;
    end

    while (o_edge.size() > 0 && o_edge[0] <= t) begin
      model_observe(o_kind[0], o_seq[0], o_edge[0], o_load[0], o_data0[0], o_data1[0]);
      void'(o_kind.pop_front());
      void'(o_seq.pop_front());
      void'(o_edge.pop_front());
      void'(o_load.pop_front());
      void'(o_data0.pop_front());
      void'(o_data1.pop_front());
    end
  endfunction

  function automatic void model_advance();
    while (model_t <= cycle) begin
      if (m_req < taken_seq.size()) begin
        int s;
        s = taken_seq[m_req];
        if (r_k[s] + 4 <= model_t && r_code[s] == -1) break;
      end
      model_edge(model_t);
      model_t++;
    end
  endfunction

  function automatic void model_clear();
    for (int b = 0; b < MAX_BANKS; b++)
      for (int e = 0; e < ENTRIES; e++) begin
        e_state[b][e] = E_FREE;
        e_park[b][e] = -1;
        e_gen[b][e] = -1;
      end
    foreach (active_parks[i]) begin
      int p;
      p = active_parks[i];
      p_fate[p] = FATE_RETURN;
    end
    active_parks.delete();
    o_kind.delete();
    o_seq.delete();
    o_edge.delete();
    o_load.delete();
    o_data0.delete();
    o_data1.delete();
    m_req = taken_seq.size();
    m_line = line_count;
    line_mid = 1'b0;
    cnt_requests = 0;
    cnt_parked = 0;
    cnt_forwarded = 0;
    cnt_returned = 0;
    cnt_responses = 0;
    cnt_dropped_sure = 0;
    cnt_dropped_maybe = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master

  function automatic bit reg_writable(input logic [11:0] addr);
    return addr == REG_CTRL || addr == REG_TIMEOUT;
  endfunction

  function automatic bit reg_readable(input logic [11:0] addr);
    return addr[1:0] == 0 && addr <= REG_DROPPED;
  endfunction

  function automatic logic [31:0] merge_strobe(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int i = 0; i < 4; i++) if (strb[i]) value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  function automatic void csr_written(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    if (addr == REG_CTRL) begin
      ctrl_before = csr_ctrl;
      ctrl_change_edge = cycle;
      csr_ctrl = merge_strobe(csr_ctrl, data, strb) & 32'h0000_0033;
      trace_line($sformatf("CSR %0h %0h", addr, csr_ctrl));
    end
    if (addr == REG_TIMEOUT) begin
      timeout_before = csr_timeout;
      timeout_change_edge = cycle;
      csr_timeout = merge_strobe(csr_timeout, data, strb) & 32'h0000_FFFF;
      trace_line($sformatf("CSR %0h %0h", addr, csr_timeout));
    end
  endfunction

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order = 0, input bit wait_response = 1'b1);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    int aw_delay;
    int w_delay;
    int epoch;
    epoch = ctrl_rst_rise;
    b_exp_q.push_back(reg_writable(addr) ? RESP_OKAY : RESP_SLVERR);
    aw_delay = (order == 2) ? 1 + $urandom % 3 : 0;
    w_delay = (order == 1) ? 1 + $urandom % 3 : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ctrl_step();
    while (!(aw_done && w_done)) begin
      if (!ctrl_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      axi_awvalid = !aw_done && aw_delay == 0;
      axi_awaddr = axi_awvalid ? addr : 12'($urandom);
      axi_wvalid = !w_done && w_delay == 0;
      axi_wdata = axi_wvalid ? data : $urandom;
      axi_wstrb = axi_wvalid ? strb : 4'($urandom);
      aw_take = axi_awvalid && axi_awready;
      w_take = axi_wvalid && axi_wready;
      if (aw_delay > 0) aw_delay--;
      if (w_delay > 0) w_delay--;
      ctrl_step();
      if (aw_take) aw_done = 1'b1;
      if (w_take) w_done = 1'b1;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    // the write is taken at the ctrl edge just passed, unless a ctrl reset came first
    if (reg_writable(addr) && ctrl_rst_n && ctrl_rst_rise == epoch) csr_written(addr, data, strb);
    if (wait_response) begin
      int guard;
      guard = 0;
      while (b_exp_q.size() > 0 && guard < 200 && ctrl_rst_n) begin
        ctrl_step();
        guard++;
      end
      if (b_exp_q.size() > 0 && ctrl_rst_n) fail($sformatf("no write response for address %h", addr));
    end
  endtask

  task automatic axi_read_issue(input logic [11:0] addr);
    bit taken;
    r_exp_q.push_back(reg_readable(addr) ? RESP_OKAY : RESP_SLVERR);
    ctrl_step();
    taken = 1'b0;
    while (!taken) begin
      if (!ctrl_rst_n) begin
        axi_arvalid = 1'b0;
        return;
      end
      axi_arvalid = 1'b1;
      axi_araddr = addr;
      taken = axi_arready;
      ctrl_step();
    end
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
  endtask

  task automatic axi_read_collect(output logic [31:0] data, output logic [1:0] resp);
    int guard;
    guard = 0;
    while (r_result_data.size() == 0 && guard < 200) begin
      ctrl_step();
      guard++;
    end
    if (r_result_data.size() == 0) begin
      fail("no read response");
      data = 'x;
      resp = 'x;
      return;
    end
    data = r_result_data.pop_front();
    resp = r_result_resp.pop_front();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_issue(addr);
    axi_read_collect(data, resp);
  endtask

  task automatic axi_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Common sequences

  function automatic logic [45:0] line_address(input int b, input int n);
    int per;
    logic [45:0] addr;
    per = 256 / banks;
    addr = {30'(n / per + 1) ^ 30'(seed * 7919), 8'($urandom), 8'(b + banks * (n % per))};
    addr[15:8] = 8'(n * 37 + seed);
    return addr;
  endfunction

  int address_count;

  function automatic logic [45:0] fresh_address(input int b);
    address_count++;
    return line_address(b, address_count);
  endfunction

  task automatic power_up();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    sender_up = 1'b1;
    receiver_up = 1'b1;
    steps(16);
    checks_on = 1'b1;
    steps(RESET_CYCLES - 16);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    step();
    trace_base = cycle;
    model_t = cycle;
    model_clear();
    model_on = 1'b1;
  endtask

  task automatic wait_link_up();
    int guard;
    guard = 0;
    while (!(req_ready && lin_rx_up && rsp_tx_up && sender_credits == LINE_CREDITS) && guard < 400) begin
      step();
      guard++;
    end
    if (guard >= 400) fail("device did not come up after reset");
  endtask

  task automatic setup_registers(input logic [31:0] ctrl_value, input logic [31:0] timeout_value);
    logic [31:0] id;
    axi_read(REG_ID, id);
    if (id[15:8] != ENTRIES || id[23:16] != SLOTS || id[3:0] < 5 || id[3:0] > 9)
      fail($sformatf("ID register reads %h", id));
    else banks = int'(id[3:0]);
    axi_write(REG_TIMEOUT, timeout_value, 4'hF);
    axi_write(REG_CTRL, ctrl_value, 4'hF);
    steps(8);
  endtask

  // Lines for every parking that is still waiting, so that nothing is left at the end
  int keep_parked;

  task automatic release_all();
    foreach (active_parks[i]) begin
      int p;
      p = active_parks[i];
      if (p_fate[p] == FATE_PARKED && p != keep_parked) void'(line_push(WRITEBACK, 10'($urandom), p_addr[p]));
    end
  endtask

  function automatic int pending_outcomes();
    int count;
    count = 0;
    foreach (active_parks[i]) if (active_parks[i] != keep_parked) count += p_unobs[active_parks[i]];
    return count;
  endfunction

  function automatic bit traffic_quiet();
    return req_q.size() == 0 && !req_valid && vexp_q.size() == 0 && lsend_q.size() == 0 && !sender_mid
           && o_edge.size() == 0 && m_req == taken_seq.size() && m_line == line_count && !vrd_valid && !rsp_valid;
  endfunction

  task automatic drain(input int limit = 3000);
    int guard;
    int old_mode;
    old_mode = vrd_ready_mode;
    vrd_ready_mode = 0;
    rcv_mode = 0;
    guard = 0;
    steps(16);
    release_all();
    while (guard < limit && !(traffic_quiet() && pending_outcomes() == 0)) begin
      step();
      guard++;
      if (guard % 400 == 0) release_all();
    end
    if (guard >= limit) begin
      fail($sformatf("traffic did not drain: %0d requests without verdict, %0d waiters without outcome, %0d lines queued",
                     vexp_q.size(), pending_outcomes(), lsend_q.size()));
      foreach (active_parks[i]) begin
        int p;
        p = active_parks[i];
        if (p_unobs[p] > 0 && p != keep_parked)
          $display("  line %h bank %0d entry %0d parked at %0d, fate %0d, line taken at %0d, %0d of %0d waiters without outcome",
                   p_addr[p], p_bank[p], p_entry[p], trace_edge(p_alloc[p]), p_fate[p], trace_edge(p_j[p]), p_unobs[p], p_count[p]);
      end
    end
    steps(12);
    vrd_ready_mode = old_mode;
  endtask

  task automatic check_line_credits_settled();
    bit hold;
    // hold the sender until every beat taken has had its credit back
    hold = sender_hold;
    sender_hold = 1'b1;
    while (sender_mid) step();
    steps(12);
    sender_hold = hold;
    if (sender_up && lin_rx_up && !sender_mid && lsend_q.size() == 0) begin
      if (sender_credits != LINE_CREDITS)
        fail($sformatf("line sender holds %0d credits when idle", sender_credits));
      if (lin_pulses != LINE_CREDITS + lin_beats)
        fail($sformatf("%0d line credits granted for %0d beats since the link came up", lin_pulses, lin_beats));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    axi_expect(REG_REQUESTS, cnt_requests, "REQUESTS");
    axi_expect(REG_PARKED, cnt_parked, "PARKED");
    axi_expect(REG_FORWARDED, cnt_forwarded, "FORWARDED");
    axi_expect(REG_RETURNED, cnt_returned, "RETURNED");
    axi_expect(REG_RESPONSES, cnt_responses, "RESPONSES");
    axi_read(REG_DROPPED, value);
    if (value < cnt_dropped_sure || value > cnt_dropped_sure + cnt_dropped_maybe)
      fail($sformatf("DROPPED reads %0d, expected %0d to %0d", value, cnt_dropped_sure, cnt_dropped_sure + cnt_dropped_maybe));
  endtask

  task automatic release_line(input int p, input bit by_tag);
    logic [9:0] tag;
    tag = {1'(p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])};
    void'(line_push(by_tag ? SNOOP_DATA : WRITEBACK, by_tag ? tag : 10'($urandom), p_addr[p]));
  endtask

  // Parking record of the request with this sequence number, once the model has placed it
  task automatic wait_parking(input int s, output int p);
    int guard;
    guard = 0;
    while ((r_code[s] < 0 || w_park[s] < 0) && guard < 200 && r_code[s] != FORWARD) begin
      step();
      guard++;
    end
    p = (r_code[s] == PARK_SNOOP || r_code[s] == PARK) ? w_park[s] : -1;
  endtask

  task automatic wait_verdicts();
    int guard;
    guard = 0;
    while ((req_q.size() > 0 || vexp_q.size() > 0 || m_req < taken_seq.size()) && guard < 500) begin
      step();
      guard++;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Traffic generator shared by the workload, random and reset runs

  int lock_seq [$];
  longint lock_due [$];
  int lock_joins [$];

  function automatic void collect_locks(input int hold_low, input int hold_span, input int joins_max);
    while (snoop_q.size() > 0) begin
      int s;
      s = snoop_q.pop_front();
      if (r_epoch[s] != core_epoch) continue;
      lock_seq.push_back(s);
      lock_due.push_back(cycle + hold_low + $urandom % hold_span);
      lock_joins.push_back($urandom % (joins_max + 1));
    end
  endfunction

  function automatic void drop_lock(input int i);
    lock_seq.delete(i);
    lock_due.delete(i);
    lock_joins.delete(i);
  endfunction

  function automatic int released_backlog();
    int count;
    count = 0;
    foreach (active_parks[i])
      if (p_fate[active_parks[i]] == FATE_DATA || p_fate[active_parks[i]] == FATE_EITHER) count += p_unobs[active_parks[i]];
    return count;
  endfunction

  // Line for the oldest lock that is due, else a writeback of a line nobody waits for
  function automatic void next_line(input bit filler, input int nodata_percent, input int stale_percent);
    for (int i = 0; i < lock_seq.size(); i++) begin
      int s;
      int pick;
      s = lock_seq[i];
      if (lock_due[i] > cycle) continue;
      pick = $urandom % 100;
      if (pick < nodata_percent) void'(line_push(SNOOP_NODATA, r_tag[s], r_addr[s]));
      else if (pick < nodata_percent + stale_percent) void'(line_push(SNOOP_DATA, r_tag[s] ^ 10'h200, r_addr[s]));
      else if (pick % 2 == 0) void'(line_push(SNOOP_DATA, r_tag[s], r_addr[s]));
      else void'(line_push(WRITEBACK, 10'($urandom), r_addr[s]));
      drop_lock(i);
      return;
    end
    if (filler) void'(line_push(WRITEBACK, 10'($urandom), fresh_address($urandom % banks)));
  endfunction

  int rotate_bank;
  logic [45:0] pool [MAX_BANKS][4];

  function automatic void fill_pool();
    for (int b = 0; b < MAX_BANKS; b++)
      for (int i = 0; i < 4; i++) pool[b][i] = fresh_address(b % banks);
  endfunction

  // One request for bank b: join a lock, park a new line, or a filler that parks nothing
  function automatic void next_request(input int b, input bit park_new, input int join_percent, input bit random_ops);
    int pick;
    pick = $urandom % 100;
    if (pick < join_percent) begin
      for (int i = 0; i < lock_seq.size(); i++) begin
        if (r_bank[lock_seq[i]] == b && lock_joins[i] > 0 && lock_due[i] > cycle + 2) begin
          lock_joins[i]--;
          void'(req_push(OP_MISS, 7'($urandom), r_owner[lock_seq[i]], r_addr[lock_seq[i]]));
          return;
        end
      end
    end
    if (random_ops) begin
      pick = $urandom % 100;
      if (pick < 30) void'(req_push(OP_MISS, 7'($urandom), 7'($urandom), pool[b][$urandom % 4]));
      else if (pick < 40) void'(req_push(OP_CANCEL, 7'($urandom), 7'($urandom), pool[b][$urandom % 4]));
      else if (pick < 47 && lock_seq.size() > 0)
        void'(req_push(OP_CANCEL, 7'($urandom), 7'($urandom), r_addr[lock_seq[$urandom % lock_seq.size()]]));
      else if (pick < 52) void'(req_push(3'(2 + $urandom % 6), 7'($urandom), 7'($urandom), pool[b][$urandom % 4]));
      else if (pick < 60 && line_count > 0)
        void'(req_push(OP_MISS, 7'($urandom), 7'($urandom), l_addr[line_count - 1]));
      else if (park_new) void'(req_push(OP_MISS, 7'($urandom), 7'($urandom), fresh_address(b)));
      else void'(req_push(OP_CANCEL, 7'($urandom), 7'($urandom), fresh_address(b)));
      return;
    end
    if (park_new) void'(req_push(OP_MISS, 7'($urandom), 7'($urandom), fresh_address(b)));
    else void'(req_push(OP_CANCEL, 7'($urandom), 7'($urandom), fresh_address(b)));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Resets

  task automatic core_reset(input int length, input int sender_from, input int sender_length,
                            input int receiver_from, input int receiver_length);
    int total;
    int start;
    int sender_down_at;
    start = (sender_from < 0 || receiver_from < 0) ? 8 : 0;
    total = start + length + 40;
    sender_down_at = -1;
    for (int i = 0; i < total; i++) begin
      if (i == start) begin
        // the home agent goes down with the core, so its requests go with it
        core_rst_n = 1'b0;
        req_q.delete();
        req_valid = 1'b0;
        lock_seq.delete();
        lock_due.delete();
        lock_joins.delete();
        snoop_q.delete();
        foreach (vexp_q[k]) r_code[vexp_q[k]] = -2;
        void_q = vexp_q;
        vexp_q.delete();
        model_on = 1'b0;
      end
      if (i == start + length) begin
        core_rst_n = 1'b1;
        core_epoch++;
        model_clear();
        model_t = cycle + 1;
        void_q.delete();
        model_on = 1'b1;
        // first request waits at the port for req_ready
        void'(req_push(OP_MISS, 7'($urandom), 7'($urandom), fresh_address($urandom % banks)));
      end
      // the sender goes down only between lines
      if (sender_length > 0 && i >= start + sender_from && sender_down_at < 0 && !sender_mid) begin
        sender_up = 1'b0;
        sender_down_at = i;
      end
      if (sender_down_at >= 0 && i == sender_down_at + sender_length) sender_up = 1'b1;
      if (receiver_length > 0 && i == start + receiver_from) receiver_up = 1'b0;
      if (receiver_length > 0 && i == start + receiver_from + receiver_length) receiver_up = 1'b1;
      step();
    end
    if (!sender_up || !receiver_up) begin
      sender_up = 1'b1;
      receiver_up = 1'b1;
      steps(8);
    end
  endtask

  task automatic ctrl_reset(input int length);
    ctrl_rst_n = 1'b0;
    ctrl_before = csr_ctrl;
    timeout_before = csr_timeout;
    ctrl_change_edge = cycle + 1;
    timeout_change_edge = cycle + 1;
    csr_ctrl = CTRL_DEFAULT;
    csr_timeout = TIMEOUT_DEFAULT;
    b_exp_q.delete();
    r_exp_q.delete();
    r_result_data.delete();
    r_result_resp.delete();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    steps(length);
    ctrl_rst_n = 1'b1;
  endtask

  task automatic sender_reset(input int length);
    while (sender_mid) step();
    sender_up = 1'b0;
    sender_garbage = 1'b1;
    steps(length);
    sender_up = 1'b1;
    sender_garbage = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int traffic;
    int window_from;
    int window_to;
    longint requests0;
    longint beats0;
    longint responses0;
    real window;
    traffic = 3000;
    window_from = 400;
    window_to = 2800;
    void'($value$plusargs("cycles=%d", traffic));
    if (window_to > traffic - 100) window_to = traffic - 100;
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);
    latency_checked = 1'b1;
    rotate_bank = 0;
    requests0 = 0;
    beats0 = 0;
    responses0 = 0;
    for (int c = 0; c < traffic; c++) begin
      int backlog;
      collect_locks(4, 24, 2);
      backlog = released_backlog();
      if (req_q.size() < 2) begin
        next_request(rotate_bank % banks, backlog < 40 && lock_seq.size() < 6 * banks, 70, 1'b0);
        rotate_bank++;
      end
      if (lsend_q.size() < 2) next_line(1'b1, 0, 0);
      if (c == window_from) begin
        requests0 = stat_requests;
        beats0 = stat_line_beats;
        responses0 = stat_rsp_beats;
      end
      if (c == window_to) begin
        window = real'(window_to - window_from);
        $display("FIGURE request_rate %0.4f", real'(stat_requests - requests0) / window);
        $display("FIGURE line_rate %0.4f", real'(stat_line_beats - beats0) / window);
        $display("FIGURE response_rate %0.4f", real'(stat_rsp_beats - responses0) / window);
      end
      step();
    end
    while (lock_seq.size() > 0) begin
      if (lsend_q.size() < 2) begin
        lock_due[0] = 0;
        next_line(1'b0, 0, 0);
      end
      step();
    end
    drain();
    check_line_credits_settled();
    check_counters();
    $display("FIGURE verdict_latency %0d", max_verdict_latency);
    $display("FIGURE release_latency %0d", max_release_latency);
    $display("FIGURE cycles %0d", traffic);
  endtask

  // Request at step request_at and a line at step line_at of a short schedule
  task automatic schedule_pair(input int s, input int line_id_kind, input logic [9:0] tag, input logic [45:0] addr,
                               input int request_at, input int line_at);
    int first;
    first = (request_at < line_at) ? request_at : line_at;
    for (int i = first; i <= request_at || i <= line_at; i++) begin
      if (i == request_at) req_q.push_back(s);
      if (i == line_at) void'(line_push(2'(line_id_kind), tag, addr));
      step();
    end
  endtask

  task automatic test_latency();
    int p;
    int s;
    logic [45:0] a;
    logic [45:0] b_addr;
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);
    latency_checked = 1'b1;

    // same-line bursts and A A B B patterns
    for (int burst = 3; burst <= 6; burst++) begin
      a = fresh_address($urandom % banks);
      repeat (burst) void'(req_push(OP_MISS, 7'($urandom), 7'(burst), a));
    end
    for (int n = 0; n < 4; n++) begin
      int bank;
      bank = $urandom % banks;
      a = fresh_address(bank);
      b_addr = fresh_address((n % 2 == 0) ? bank : (bank + 1) % banks);
      void'(req_push(OP_MISS, 7'(n), 7'(1), a));
      void'(req_push(OP_MISS, 7'(n + 1), 7'(1), a));
      void'(req_push(OP_MISS, 7'(n + 2), 7'(2), b_addr));
      void'(req_push(OP_MISS, 7'(n + 3), 7'(2), b_addr));
      void'(req_push(OP_MISS, 7'(n + 4), 7'(1), a));
      void'(req_push(OP_MISS, 7'(n + 5), 7'(2), b_addr));
    end
    wait_verdicts();
    drain();

    // writeback of the same line from 7 cycles before to 6 after the miss
    for (int d = -7; d <= 6; d++) begin
      a = fresh_address($urandom % banks);
      s = req_new(OP_MISS, 7'($urandom), 7'(3), a);
      schedule_pair(s, WRITEBACK, 10'($urandom), a, 7, 7 + d);
      steps(10);
    end
    wait_verdicts();
    drain();

    // a second request meets the snoop answer of its line's entry
    for (int d = -5; d <= 5; d++) begin
      a = fresh_address($urandom % banks);
      s = req_push(OP_MISS, 7'($urandom), 7'(4), a);
      wait_parking(s, p);
      if (p < 0) begin
        fail("first miss of a line did not park with park_all set");
        continue;
      end
      s = req_new(OP_MISS, 7'($urandom), 7'(4), a);
      schedule_pair(s, SNOOP_DATA, {1'(p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])}, a, 7, 7 + d);
      steps(10);
    end
    wait_verdicts();
    drain();

    // first copies of returning lines while other lines drain
    for (int round = 0; round < 4; round++) begin
      int draining [$];
      for (int n = 0; n < 3; n++) begin
        a = fresh_address((round + n) % banks);
        repeat (6) void'(req_push(OP_MISS, 7'($urandom), 7'(5), a));
        draining.push_back(next_seq - 6);
      end
      for (int n = 0; n < 4; n++) begin
        a = fresh_address((round + n + (n % 2)) % banks);
        repeat (1 + n % 2) void'(req_push(OP_MISS, 7'($urandom), 7'(6), a));
      end
      wait_verdicts();
      steps(4);
      foreach (draining[i]) begin
        wait_parking(draining[i], p);
        if (p >= 0) release_line(p, 1'b1);
      end
      steps(6 + round);
      release_all();
      drain();
    end

    collector_order();
    check_line_credits_settled();
    check_counters();
  endtask

  // Copies of the waiters of parking p in the copy log from position from
  function automatic void copies_of(input int p, input int from, output int positions [$]);
    positions.delete();
    for (int i = from; i < copy_log_seq.size(); i++)
      if (w_park[copy_log_seq[i]] == p) positions.push_back(i);
  endfunction

  // Round-robin between banks at the collector, and one beat per cycle from a bank draining alone
  task automatic collector_order();
    int waiters;
    waiters = 10;
    for (int pair = 0; pair < 4; pair++) begin
      int low_bank;
      int high_bank;
      int p_low;
      int p_high;
      int from;
      int left_low;
      int left_high;
      int run;
      int last;
      low_bank = pair % 3;
      high_bank = banks - 1 - pair % 3;
      park_line(fresh_address(low_bank), waiters, p_low);
      park_line(fresh_address(high_bank), waiters, p_high);
      // a third bank keeps its own copies going in the last round
      if (pair == 3) begin
        int p_busy;
        park_line(fresh_address(banks / 2), waiters, p_busy);
        wait_verdicts();
        if (p_busy >= 0) release_line(p_busy, 1'b1);
      end
      wait_verdicts();
      steps(4);
      if (p_low < 0 || p_high < 0) begin
        fail("lines for the collector order did not park");
        continue;
      end
      from = copy_log_seq.size();
      if (pair % 2 == 0) begin
        release_line(p_low, 1'b1);
        release_line(p_high, 1'b0);
      end else begin
        release_line(p_high, 1'b1);
        release_line(p_low, 1'b0);
      end
      drain();
      // while both banks have copies left, neither sends more than two in a row
      left_low = waiters;
      left_high = waiters;
      run = 0;
      last = -1;
      for (int i = from; i < copy_log_seq.size(); i++) begin
        int p;
        p = w_park[copy_log_seq[i]];
        if (p != p_low && p != p_high) continue;
        run = (p == last) ? run + 1 : 1;
        last = p;
        if (run > 2 && left_low > 0 && left_high > 0)
          fail($sformatf("bank %0d sent %0d copies in a row while bank %0d had copies waiting",
                         p_bank[p], run, p_bank[(p == p_low) ? p_high : p_low]));
        if (p == p_low) left_low--;
        else left_high--;
      end
      if (left_low != 0 || left_high != 0) fail("collector order: copies missing");
    end
  endtask

  // A bank draining alone sends one beat per cycle, so N waiters take 2N response cycles
  task automatic drain_rate();
    int waiters;
    waiters = 10;
    for (int round = 0; round < 2; round++) begin
      int p;
      int positions [$];
      park_line(fresh_address((round == 0) ? banks - 1 : 0), waiters, p);
      wait_verdicts();
      steps(4);
      if (p < 0) begin
        fail("line for the drain rate did not park");
        continue;
      end
      release_line(p, round == 0);
      drain();
      copies_of(p, 0, positions);
      if (positions.size() != waiters) fail($sformatf("drain rate: %0d copies of %0d", positions.size(), waiters));
      for (int i = 1; i < positions.size(); i++)
        if (copy_log_load[positions[i]] != copy_log_load[positions[i - 1]] + 2)
          fail($sformatf("bank %0d draining alone: copy %0d loaded %0d edges after the one before",
                         p_bank[p], i, copy_log_load[positions[i]] - copy_log_load[positions[i - 1]]));
    end
  endtask

  task automatic park_line(input logic [45:0] addr, input int waiters, output int p);
    int s;
    s = req_push(OP_MISS, 7'($urandom), 7'(9), addr);
    repeat (waiters - 1) void'(req_push(OP_MISS, 7'($urandom), 7'(9), addr));
    wait_parking(s, p);
  endtask

  task automatic test_tables();
    int parks [$];
    int fresh [$];
    int p;
    int s;
    int forwards;
    logic [45:0] a;
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);
    latency_checked = 1'b1;

    // 24 parked lines in bank 0, 16 with three waiters and 8 with two
    for (int n = 0; n < ENTRIES; n++) begin
      a = fresh_address(0);
      repeat ((n < 16) ? 3 : 2) void'(req_push(OP_MISS, 7'($urandom), 7'(n), a));
    end
    wait_verdicts();
    steps(8);
    foreach (active_parks[i]) if (p_bank[active_parks[i]] == 0) parks.push_back(active_parks[i]);
    if (parks.size() != ENTRIES) fail($sformatf("%0d lines parked in bank 0, expected %0d", parks.size(), ENTRIES));

    // no free entry: a new line is forwarded
    s = req_push(OP_MISS, 7'($urandom), 7'(1), fresh_address(0));
    wait_verdicts();
    if (r_code[s] != FORWARD) fail("new line parked although all entries were taken");

    // credits withheld: 16 lines return and stay in release, then new lines still park
    rcv_mode = 1;
    for (int n = 0; n < 16 && n < parks.size(); n++) release_line(parks[n], n % 2 == 0);
    while (lsend_q.size() > 0 || sender_mid) step();
    steps(20);
    for (int n = 0; n < 8; n++) begin
      park_line(fresh_address(0), 2, p);
      if (p < 0) fail("new line did not park while 16 lines were in release");
      else fresh.push_back(p);
    end
    for (int n = 16; n < parks.size(); n++) release_line(parks[n], 1'b1);
    foreach (fresh[i]) release_line(fresh[i], 1'b0);
    while (lsend_q.size() > 0 || sender_mid) step();
    steps(20);

    // every buffer slot is taken: the next line is dropped and its waiters come back
    park_line(fresh_address(0), 2, p);
    if (p < 0) fail("line did not park with 32 lines in release");
    else begin
      release_line(p, 1'b1);
      while (lsend_q.size() > 0 || sender_mid) step();
      steps(40);
      if (p_fate[p] != FATE_RETURN) fail("line with no free buffer slot was not returned");
    end

    // waiter rows run out: joins are forwarded
    park_line(fresh_address(0), 1, p);
    forwards = 0;
    a = (p >= 0) ? p_addr[p] : fresh_address(0);
    for (int n = 0; n < 30; n++) begin
      s = req_push(OP_MISS, 7'($urandom), 7'(2), a);
    end
    wait_verdicts();
    for (int n = next_seq - 30; n < next_seq; n++) if (r_code[n] == FORWARD) forwards++;
    if (forwards == 0) fail("waiter queue never filled");

    // credits return and everything drains
    rcv_mode = 0;
    drain(6000);

    // a bank sending buffered copies takes new lines; first copies still leave in time
    for (int round = 0; round < 3; round++) begin
      int d_park;
      int e_parks [$];
      park_line(fresh_address(1), 8, d_park);
      for (int n = 0; n < 5; n++) begin
        park_line(fresh_address(1), 1 + n % 2, p);
        if (p >= 0) e_parks.push_back(p);
      end
      wait_verdicts();
      if (d_park >= 0) release_line(d_park, 1'b1);
      steps(3 + round);
      foreach (e_parks[i]) begin
        release_line(e_parks[i], i % 2 == 0);
        steps(i + round);
      end
      drain();
    end

    // two lines to one bank while credits are at zero
    rcv_mode = 1;
    for (int n = 0; n < 6; n++) begin
      park_line(fresh_address(2), 2, p);
      if (p >= 0) release_line(p, 1'b1);
    end
    steps(60);
    rcv_mode = 0;
    drain();
    check_line_credits_settled();
    check_counters();
  endtask

  task automatic test_timeout();
    int p;
    int s;
    int parks [$];
    logic [45:0] a;
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0200);
    latency_checked = 1'b1;

    // timeouts of two ticks
    for (int n = 0; n < 6; n++) begin
      park_line(fresh_address(n % banks), 1 + n % 4, p);
      if (p >= 0) parks.push_back(p);
    end
    steps(300);
    // a second wave parks while the first times out
    for (int n = 0; n < 4; n++) park_line(fresh_address((n + 3) % banks), 2, p);
    steps(700);
    foreach (parks[i])
      if (p_unobs[parks[i]] != 0) fail($sformatf("parked line %h did not time out", p_addr[parks[i]]));
    drain();
    axi_write(REG_TIMEOUT, 32'h0000_0000, 4'hF);
    steps(10);

    // CANCEL returns the waiters; a later miss parks afresh
    a = fresh_address(3);
    park_line(a, 3, p);
    s = req_push(OP_CANCEL, 7'($urandom), 7'(0), a);
    wait_verdicts();
    steps(30);
    if (p >= 0 && p_fate[p] != FATE_RETURN) fail("CANCEL did not return the waiters");
    park_line(a, 2, p);
    drain();

    // CANCEL against a release of the same line
    for (int d = -5; d <= 5; d++) begin
      a = fresh_address($urandom % banks);
      park_line(a, 2, p);
      s = req_new(OP_CANCEL, 7'($urandom), 7'(0), a);
      if (p >= 0) schedule_pair(s, SNOOP_DATA, {1'(p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])}, a, 6, 6 + d);
      steps(12);
    end
    wait_verdicts();
    drain();

    // snoop answers without data, stale tags and unmatched lines
    for (int n = 0; n < 4; n++) begin
      a = fresh_address(n);
      park_line(a, 2, p);
      if (p < 0) continue;
      void'(line_push(SNOOP_DATA, {1'(~p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])}, a));
      void'(line_push(WRITEBACK, 10'($urandom), fresh_address(n)));
      void'(line_push(2'd3, 10'($urandom), a));
      void'(line_push(SNOOP_NODATA, {1'(p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])}, a));
      steps(20);
    end
    for (int n = 0; n < 8; n++) void'(req_push(3'(2 + n % 6), 7'(n), 7'(n), fresh_address(n % banks)));
    drain();

    // timeouts while the verdict port is held and then toggled
    axi_write(REG_TIMEOUT, 32'h0000_0100, 4'hF);
    steps(10);
    latency_checked = 1'b0;
    for (int n = 0; n < 16; n++) park_line(fresh_address(n % banks), 2, p);
    wait_verdicts();
    vrd_ready_mode = 1;
    for (int c = 0; c < 900; c++) begin
      if (c == 300) begin
        vrd_ready_mode = 2;
        vrd_ready_percent = 30;
      end
      if (req_q.size() < 2) begin
        if (c % 7 == 0) void'(req_push(OP_MISS, 7'($urandom), 7'(1), fresh_address(c % banks)));
        else void'(req_push(OP_CANCEL, 7'($urandom), 7'(1), fresh_address(c % banks)));
      end
      step();
    end
    vrd_ready_mode = 0;
    drain();

    // every entry of every bank parks under a two-tick timeout, and a miss to a line whose entry has
    // gone free parks afresh
    axi_write(REG_TIMEOUT, 32'h0000_0200, 4'hF);
    steps(10);
    parks.delete();
    for (int n = 0; n < ENTRIES; n++)
      for (int b = 0; b < banks; b++) s = req_push(OP_MISS, 7'($urandom), 7'(n), fresh_address(b));
    wait_verdicts();
    foreach (active_parks[i]) if (p_fate[active_parks[i]] == FATE_PARKED) parks.push_back(active_parks[i]);
    if (parks.size() != ENTRIES * banks) fail($sformatf("%0d lines parked, expected %0d", parks.size(), ENTRIES * banks));
    begin
      int guard;
      int left;
      guard = 0;
      left = 1;
      while (left > 0 && guard < 1400) begin
        step();
        guard++;
        left = 0;
        foreach (parks[i]) if (p_unobs[parks[i]] != 0) left++;
      end
      if (left > 0) fail($sformatf("%0d parked lines did not time out within two ticks", left));
    end
    steps(20);
    foreach (parks[i]) void'(req_push(OP_MISS, 7'($urandom), 7'(1), p_addr[parks[i]]));
    wait_verdicts();
    drain();
    check_line_credits_settled();
    check_counters();
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] resp;
    int s;
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);

    axi_expect(REG_STATUS, 32'h7, "STATUS with everything up");
    axi_expect(REG_CTRL, 32'h23, "CTRL");
    axi_expect(REG_TIMEOUT, 32'h0, "TIMEOUT");

    // byte strobes and unwritten bits
    axi_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1);
    axi_expect(REG_CTRL, 32'h33, "CTRL after byte 0 write of ones");
    axi_write(REG_CTRL, 32'h0000_0000, 4'hE);
    axi_expect(REG_CTRL, 32'h33, "CTRL after write with byte 0 off");
    axi_write(REG_CTRL, 32'h0000_0013, 4'h1, 1);
    axi_expect(REG_CTRL, 32'h13, "CTRL");
    axi_write(REG_TIMEOUT, 32'hABCD_1234, 4'h3, 2);
    axi_expect(REG_TIMEOUT, 32'h1234, "TIMEOUT");
    axi_write(REG_TIMEOUT, 32'h0000_5600, 4'h2);
    axi_expect(REG_TIMEOUT, 32'h5634, "TIMEOUT after byte 1 write");
    axi_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'hC);
    axi_expect(REG_TIMEOUT, 32'h5634, "TIMEOUT after upper byte write");

    // read-only and unmapped addresses answer SLVERR and change nothing
    axi_write(REG_STATUS, 32'h0, 4'hF);
    axi_write(REG_ID, 32'h0, 4'hF);
    axi_write(REG_REQUESTS, 32'hFFFF, 4'hF);
    axi_write(12'h028, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'hFFC, 32'hFFFF_FFFF, 4'hF);
    axi_read_issue(12'h028);
    axi_read_collect(value, resp);
    axi_read_issue(12'h800);
    axi_read_collect(value, resp);
    axi_expect(REG_CTRL, 32'h13, "CTRL after refused writes");
    axi_expect(REG_TIMEOUT, 32'h5634, "TIMEOUT after refused writes");

    // back-to-back writes and reads with ready held high: one response each
    for (int n = 0; n < 8; n++) axi_write(REG_TIMEOUT, 32'(n * 16'h0101), 4'hF, n % 3, 1'b0);
    axi_write(REG_STATUS, 32'h0, 4'hF, 0, 1'b0);
    axi_write(REG_CTRL, 32'h23, 4'hF, 0, 1'b1);
    steps(20);
    if (b_exp_q.size() != 0) fail("write responses missing after back-to-back writes");
    for (int n = 0; n < 8; n++) axi_read_issue((n % 2 == 0) ? REG_CTRL : REG_TIMEOUT);
    axi_read_issue(12'h100);
    for (int n = 0; n < 8; n++) begin
      axi_read_collect(value, resp);
      if (value != ((n % 2 == 0) ? 32'h23 : 32'h0707)) fail($sformatf("back-to-back read %0d gave %h", n, value));
    end
    axi_read_collect(value, resp);
    steps(20);
    if (r_result_data.size() != 0) fail("extra read responses");

    // ready toggling at random on the response channels
    bready_random = 1'b1;
    rready_random = 1'b1;
    for (int n = 0; n < 12; n++) begin
      axi_write(REG_TIMEOUT, 32'(n), 4'hF, n % 3, n % 2 == 0);
      axi_expect(REG_TIMEOUT, 32'(n), "TIMEOUT with random ready");
    end
    bready_random = 1'b0;
    rready_random = 1'b0;
    axi_write(REG_TIMEOUT, 32'h0, 4'hF);

    // a CTRL write takes effect in the core while misses stream
    fork
      begin
        for (int c = 0; c < 400; c++) begin
          if (req_q.size() < 2 && c % 2 == 0) void'(req_push(OP_MISS, 7'($urandom), 7'(1), fresh_address(c % banks)));
          if (lsend_q.size() < 1) begin
            collect_locks(0, 1, 0);
            next_line(1'b0, 0, 0);
          end
          step();
        end
      end
      begin
        steps(50);
        axi_write(REG_CTRL, 32'h20, 4'hF);
        steps(60);
        axi_write(REG_CTRL, 32'h23, 4'hF);
        steps(60);
        axi_write(REG_CTRL, 32'h22, 4'hF);
        steps(60);
        axi_write(REG_CTRL, 32'h23, 4'hF, 1);
      end
    join
    lock_seq.delete();
    lock_due.delete();
    lock_joins.delete();
    drain();

    // STATUS follows the partners' levels
    receiver_up = 1'b0;
    steps(12);
    axi_expect(REG_STATUS, 32'h5, "STATUS with the response receiver down");
    receiver_up = 1'b1;
    sender_up = 1'b0;
    steps(12);
    axi_expect(REG_STATUS, 32'h3, "STATUS with the line sender down");
    sender_up = 1'b1;
    steps(20);
    check_line_credits_settled();
    check_counters();
    s = req_push(OP_MISS, 7'(1), 7'(1), fresh_address(0));
    drain();
  endtask

  // Background traffic for the reset runs
  bit background_on;

  task automatic background();
    while (background_on) begin
      collect_locks(2, 30, 3);
      if (req_q.size() < 2 && core_rst_n && $urandom % 100 < 80) begin
        next_request(rotate_bank % banks, lock_seq.size() < 3 * banks, 60, 1'b0);
        rotate_bank++;
      end
      if (lsend_q.size() < 2 && $urandom % 100 < 70) next_line(1'b1, 5, 0);
      step();
    end
  endtask

  task automatic test_reset_core();
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);
    background_on = 1'b1;
    fork
      background();
      begin
        // partners kept up, both reset with the core, each alone, in every order
        int sender_from [8] = '{0, 0, -1, 0, 8, -8, 20, 0};
        int sender_length [8] = '{0, 32, 0, 40, 32, 24, 32, 32};
        int receiver_from [8] = '{0, 0, 0, -4, 8, 0, -8, 30};
        int receiver_length [8] = '{0, 32, 32, 0, 24, 48, 24, 32};
        for (int n = 0; n < 8; n++) begin
          steps(60 + $urandom % 90);
          core_reset(RESET_CYCLES, sender_from[n], sender_length[n], receiver_from[n], receiver_length[n]);
          steps(40);
          if (!req_ready || !lin_rx_up || !rsp_tx_up) fail("core ports not up after core reset");
        end
        // the partners alone
        steps(80);
        sender_reset(RESET_CYCLES);
        steps(80);
        receiver_up = 1'b0;
        steps(RESET_CYCLES);
        receiver_up = 1'b1;
        steps(80);
        background_on = 1'b0;
      end
    join
    drain();
    check_line_credits_settled();
    check_counters();
  endtask

  bit write_returned;

  task automatic test_reset_ctrl();
    int p;
    int stuck;
    logic [31:0] value;
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0200);
    // parked under a two-tick timeout, then kept by the default timeout after the ctrl reset
    park_line(fresh_address(5), 2, stuck);
    keep_parked = stuck;
    for (int phase = -3; phase <= 4; phase++) begin
      int held [$];
      axi_write(REG_CTRL, 32'h23, 4'hF);
      steps(8);
      for (int n = 0; n < 3; n++) begin
        park_line(fresh_address((n + phase + 8) % banks), 2, p);
        if (p >= 0) held.push_back(p);
      end
      wait_verdicts();
      write_returned = 1'b0;
      fork
        begin
          for (int c = 0; c < 120; c++) begin
            if (req_q.size() < 2) void'(req_push(OP_MISS, 7'($urandom), 7'(1), fresh_address(c % banks)));
            step();
          end
        end
        begin
          axi_write(REG_CTRL, 32'h21, 4'hF, 0, 1'b0);
          // an aborted write may still have reached the register before the reset
          if (phase < 0) ctrl_before = 32'h21;
          write_returned = 1'b1;
        end
        begin
          if (phase < 0) begin
            ctrl_step();
            steps(3 + phase);
          end else begin
            while (!write_returned) step();
            steps(phase);
          end
          ctrl_reset(RESET_CYCLES);
          // first access right as the reset ends
          axi_expect(REG_CTRL, CTRL_DEFAULT, "CTRL after ctrl reset");
          axi_expect(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after ctrl reset");
        end
      join
      // parking is off, but lines parked before the reset are still released
      foreach (held[i]) release_line(held[i], i % 2 == 0);
      steps(60);
      foreach (held[i]) if (p_fate[held[i]] != FATE_DATA) fail("line parked before a ctrl reset was not released");
      drain();
    end
    // the line parked first must now time out by the default timeout, and no earlier
    if (stuck >= 0) begin
      int guard;
      guard = 0;
      while (p_unobs[stuck] > 0 && guard < 4500) begin
        step();
        guard++;
      end
      if (p_unobs[stuck] > 0) fail("parked line did not time out under the default timeout");
    end
    keep_parked = -1;
    axi_write(REG_CTRL, 32'h23, 4'hF);
    axi_read(REG_STATUS, value);
    drain();
    check_counters();
  endtask

  task automatic test_reset_mixed();
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);
    background_on = 1'b1;
    fork
      background();
      begin
        for (int n = 0; n < 6; n++) begin
          int offset;
          steps(60 + $urandom % 120);
          offset = (n % 3) - 1;
          // both resets at the minimum length, ctrl a cycle or two apart from core
          fork
            begin
              if (offset > 0) steps(offset);
              ctrl_reset(RESET_CYCLES);
            end
            begin
              if (offset < 0) steps(-offset);
              core_reset(RESET_CYCLES, (n % 2 == 0) ? -4 : 6, (n < 3) ? RESET_CYCLES : 0,
                         (n % 2 == 1) ? -2 : 10, (n > 1) ? RESET_CYCLES : 0);
            end
          join
          // first accesses after both resets end
          fork
            axi_write(REG_CTRL, 32'h23, 4'hF);
            steps(4);
          join
          steps(40);
          check_line_credits_settled();
        end
        background_on = 1'b0;
      end
    join
    drain();
    check_line_credits_settled();
    check_counters();
  endtask

  task automatic test_random();
    int traffic;
    traffic = 2500;
    power_up();
    wait_link_up();
    fill_pool();
    setup_registers(32'h0000_0023, 32'h0000_0100);
    vrd_ready_mode = 2;
    vrd_ready_percent = 70;
    rcv_mode = 2;
    for (int c = 0; c < traffic; c++) begin
      collect_locks(0, 40, 4);
      if (req_q.size() < 2 && $urandom % 100 < 85) next_request($urandom % banks, lock_seq.size() < 4 * banks, 50, 1'b1);
      if (lsend_q.size() < 2 && $urandom % 100 < 60) next_line(1'b1, 10, 10);
      if (c == traffic / 2) begin
        rcv_mode = 0;
        vrd_ready_percent = 90;
      end
      step();
    end
    drain();
    check_line_credits_settled();
    check_counters();
  endtask

  // Predictor image for one line alone on its index: filter row and the way that holds its tag
  int pf_valid [int];
  int pf_count [int];
  int pw_valid [int];
  int pw_confidence [int];
  int pw_owner [int];
  int predict_thresholds [4] = '{2, 0, 3, 1};

  function automatic bit predictor_miss(input int n, input int owner, input int threshold);
    bit predicted;
    bit train;
    predicted = pw_valid[n] && pw_confidence[n] >= threshold;
    train = pf_valid[n] && pf_count[n] > 0;
    if (pf_valid[n]) pf_count[n] = (pf_count[n] < 3) ? pf_count[n] + 1 : 3;
    else begin
      pf_valid[n] = 1;
      pf_count[n] = 0;
    end
    if (train) begin
      if (!pw_valid[n]) begin
        pw_valid[n] = 1;
        pw_confidence[n] = 0;
      end else if (pw_owner[n] == owner) pw_confidence[n] = (pw_confidence[n] < 3) ? pw_confidence[n] + 1 : 3;
      else pw_confidence[n] = (pw_confidence[n] > 0) ? pw_confidence[n] - 1 : 0;
      pw_owner[n] = owner;
    end
    return predicted;
  endfunction

  // One line a bank on an index of its own. The lines of odd phases complement the tag and owner bits of
  // the phase before. Spaced misses come about 16 cycles apart in each bank; close ones come in pairs two
  // cycles apart, so that the second reads the first one's update from the write buffers. Every verdict
  // must follow the predictor rule: PARK_SNOOP exactly when predicted, PARK when the first of a pair
  // parked, else FORWARD.
  logic [45:0] predict_lines [$];
  logic [6:0] predict_owners [$];

  task automatic predict_exact(input int threshold, input int phase);
    int rounds;
    int per;
    bit close;
    close = phase >= 2;
    per = 256 / banks;
    axi_write(REG_CTRL, 32'h01 | (threshold << 4), 4'hF);
    steps(10);
    for (int b = 0; b < banks; b++) begin
      logic [45:0] a;
      logic [7:0] low;
      if (phase % 2 == 0) begin
        a = {$urandom, $urandom};
        low = 8'(b + banks * ($urandom % per));
        predict_owners[b] = 7'($urandom) | 7'h40;
      end else begin
        a = ~predict_lines[b];
        low = 8'(b + banks * (per - 1 - int'(predict_lines[b][7:0]) / banks));
        predict_owners[b] = ~predict_owners[b];
      end
      a[7:0] = low;
      a[15:8] = 8'(phase * 64 + b * 3 + 5) ^ low;
      predict_lines[b] = a;
      pf_valid[b] = 0;
      pf_count[b] = 0;
      pw_valid[b] = 0;
      pw_confidence[b] = 0;
      pw_owner[b] = 0;
    end
    rounds = 4 + threshold + 5;
    for (int round = 0; round < rounds; round++) begin
      int first;
      int expected [$];
      first = next_seq;
      for (int b = 0; b < banks; b++) begin
        logic [6:0] owner;
        bit parked;
        owner = predict_owners[b];
        // owner changes after the line is predicted: one new owner, then a second held for three misses
        if (round == rounds - 4) owner = predict_owners[b] ^ 7'h55;
        if (round > rounds - 4) owner = predict_owners[b] ^ 7'h2A;
        parked = predictor_miss(b, int'(owner), threshold);
        expected.push_back(parked ? PARK_SNOOP : FORWARD);
        void'(req_push(OP_MISS, 7'($urandom), owner, predict_lines[b]));
        req_idle(1);
        if (close) begin
          if (predictor_miss(b, int'(owner), threshold) && !parked) expected.push_back(PARK_SNOOP);
          else expected.push_back(parked ? PARK : FORWARD);
          void'(req_push(OP_MISS, 7'($urandom), owner, predict_lines[b]));
          req_idle(1);
        end
        req_idle(2);
      end
      wait_verdicts();
      foreach (expected[i]) begin
        int code;
        code = r_code[first + i];
        if (code != expected[i])
          fail($sformatf("threshold %0d, round %0d, miss to line %h in bank %0d: verdict %0d, predictor rule gives %0d",
                         threshold, round + 1, r_addr[first + i], r_bank[first + i], code, expected[i]));
      end
      release_all();
      drain();
    end
  endtask

  // Predictor sets. Every bank gets three sets of its own: one line alone (S), six lines and an alias of
  // the first (A to F, and A2 with address bit 30 flipped), and two lines that take turns (P, Q). The
  // arrays keep whatever they held before, so the four ways of a set start as one of 625 contents, each
  // way invalid or valid with some confidence and a tag that none of these lines has. The image keeps
  // every start that agrees with the verdicts seen so far. With a known start only one is kept, and every
  // verdict has exactly one allowed outcome.
  localparam int WAY_STARTS = 625;
  localparam int SET_LIMIT = 3 * MAX_BANKS;
  localparam int LINE_S = 0;
  localparam int LINE_A = 1;
  localparam int LINE_B = 2;
  localparam int LINE_C = 3;
  localparam int LINE_D = 4;
  localparam int LINE_E = 5;
  localparam int LINE_F = 6;
  localparam int LINE_A2 = 7;
  localparam int LINE_P = 8;
  localparam int LINE_Q = 9;
  localparam int SET_LINES = 10;

  typedef struct packed {
    logic valid;
    logic own;
    logic [1:0] confidence;
    logic [6:0] owner;
    logic [21:0] tag;
  } way_image_t;

  // Nothing resets the arrays, and the simulator starts them like any variable without an initial
  // value. This one never gets a value, so it shows whether they start at zeros, at ones or at random.
  logic [63:0] start_probe;

  way_image_t set_way [SET_LIMIT][WAY_STARTS][4];
  bit set_alive [SET_LIMIT][WAY_STARTS];
  bit set_filter_valid [SET_LIMIT];
  logic [28:0] set_filter_tag [SET_LIMIT];
  int set_filter_count [SET_LIMIT];
  int set_of_index [int];
  int set_checked;
  int set_exact;
  int set_parked;
  string set_line_names [SET_LINES] = '{"S", "A", "B", "C", "D", "E", "F", "A2", "P", "Q"};

  // start 0: zeros, 1: ones, 2: unknown
  function automatic void set_clear(input int g, input int start);
    for (int h = 0; h < WAY_STARTS; h++) begin
      int digits;
      digits = h;
      for (int w = 0; w < 4; w++) begin
        int d;
        d = digits % 5;
        digits = digits / 5;
        set_way[g][h][w].valid = d != 0;
        set_way[g][h][w].own = 1'b0;
        set_way[g][h][w].confidence = 2'((d == 0) ? 0 : d - 1);
        set_way[g][h][w].owner = '0;
        set_way[g][h][w].tag = '0;
      end
      set_alive[g][h] = start == 2 || (start == 0 && h == 0) || (start == 1 && h == WAY_STARTS - 1);
    end
    // the first miss rewrites a row that holds none of our tags
    set_filter_valid[g] = 1'b0;
    set_filter_tag[g] = '0;
    set_filter_count[g] = 0;
  endfunction

  function automatic bit set_predicts(input int g, input int h, input logic [21:0] tag, input int threshold);
    for (int w = 0; w < 4; w++)
      if (set_way[g][h][w].valid && set_way[g][h][w].own && set_way[g][h][w].tag == tag
          && int'(set_way[g][h][w].confidence) >= threshold) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int way_rank(input way_image_t way);
    return way.valid ? 4 + int'(way.confidence) : 0;
  endfunction

  function automatic void set_train(input int g, input int h, input logic [21:0] tag, input logic [6:0] owner);
    int hit;
    int victim;
    hit = -1;
    for (int w = 3; w >= 0; w--)
      if (set_way[g][h][w].valid && set_way[g][h][w].own && set_way[g][h][w].tag == tag) hit = w;
    if (hit >= 0) begin
      if (set_way[g][h][hit].owner == owner)
        set_way[g][h][hit].confidence = (set_way[g][h][hit].confidence == 2'd3) ? 2'd3 : set_way[g][h][hit].confidence + 2'd1;
      else
        set_way[g][h][hit].confidence = (set_way[g][h][hit].confidence == 2'd0) ? 2'd0 : set_way[g][h][hit].confidence - 2'd1;
      set_way[g][h][hit].owner = owner;
      return;
    end
    // an invalid way, else the lowest confidence, the lowest number on a tie
    victim = 0;
    for (int w = 1; w < 4; w++) if (way_rank(set_way[g][h][w]) < way_rank(set_way[g][h][victim])) victim = w;
    set_way[g][h][victim].valid = 1'b1;
    set_way[g][h][victim].own = 1'b1;
    set_way[g][h][victim].confidence = 2'd0;
    set_way[g][h][victim].owner = owner;
    set_way[g][h][victim].tag = tag;
  endfunction

  // One miss, in the set's order: the verdict against the rule, then the filter and the training
  function automatic void set_miss(input int s, input int threshold, input string what);
    int g;
    logic [45:0] addr;
    logic [21:0] tag;
    logic [28:0] filter_tag;
    bit filter_hit;
    bit train;
    bit any_predicted;
    bit any_forward;
    bit predicted;
    addr = r_addr[s];
    g = set_of_index[r_bank[s] * 256 + int'(addr[15:8] ^ addr[7:0])];
    tag = {addr[29:16], addr[7:0]};
    filter_tag = {addr[36:16], addr[7:0]};
    filter_hit = set_filter_valid[g] && set_filter_tag[g] == filter_tag;
    train = filter_hit && set_filter_count[g] > 0;
    if (filter_hit) set_filter_count[g] = (set_filter_count[g] < 3) ? set_filter_count[g] + 1 : 3;
    else begin
      set_filter_valid[g] = 1'b1;
      set_filter_tag[g] = filter_tag;
      set_filter_count[g] = 0;
    end

    any_predicted = 1'b0;
    any_forward = 1'b0;
    for (int h = 0; h < WAY_STARTS; h++) begin
      if (!set_alive[g][h]) continue;
      if (set_predicts(g, h, tag, threshold)) any_predicted = 1'b1;
      else any_forward = 1'b1;
    end
    set_checked++;
    if (any_predicted != any_forward) set_exact++;
    predicted = r_code[s] == PARK_SNOOP;
    if (r_code[s] != PARK_SNOOP && r_code[s] != FORWARD)
      fail($sformatf("%s: miss to line %h got verdict %0d", what, addr, r_code[s]));
    else if (predicted ? !any_predicted : !any_forward)
      fail($sformatf("%s: miss to line %h in bank %0d, threshold %0d, got verdict %0d, the predictor rule gives %0d",
                     what, addr, r_bank[s], threshold, r_code[s], predicted ? FORWARD : PARK_SNOOP));
    else
      for (int h = 0; h < WAY_STARTS; h++)
        if (set_alive[g][h] && set_predicts(g, h, tag, threshold) != predicted) set_alive[g][h] = 1'b0;
    if (predicted) set_parked++;

    if (train)
      for (int h = 0; h < WAY_STARTS; h++)
        if (set_alive[g][h]) set_train(g, h, tag, r_owner[s]);
  endfunction

  int script_line [$];
  int script_value [$];

  function automatic void script_add(input int line, input int owner, input int count = 1);
    repeat (count) begin
      script_line.push_back(line);
      script_value.push_back(owner);
    end
  endfunction

  function automatic void script_threshold(input int threshold);
    script_line.push_back(-1);
    script_value.push_back(threshold);
  endfunction

  function automatic void script_build();
    script_line.delete();
    script_value.delete();

    // one line: up to 3 and held there, an owner change down and up again with the new owner, down to 0
    // and held there by two more changes, then up from 0
    script_threshold(2);
    script_add(LINE_S, 0, 8);
    script_add(LINE_S, 1, 2);
    script_add(LINE_S, 0);
    script_add(LINE_S, 1);
    script_add(LINE_S, 0);
    script_add(LINE_S, 1);
    script_add(LINE_S, 0, 4);

    // At threshold 0 a miss is predicted exactly when a way holds its tag. A single miss after another
    // line's rewrites the filter row and trains nothing, so it only looks.
    script_threshold(0);

    // two lines in one set take turns in the filter row, so neither trains
    for (int i = 0; i < 4; i++) begin
      script_add(LINE_P, 0);
      script_add(LINE_Q, 0);
    end

    // four lines into free ways while the earlier ones sit at confidence 0, then look at all of them
    // and at the alias of A, which shares its predictor tag but not its filter tag
    script_add(LINE_A, 0, 3);
    script_add(LINE_B, 0, 3);
    script_add(LINE_A, 0);
    script_add(LINE_A2, 0);
    script_add(LINE_C, 0, 3);
    script_add(LINE_D, 0, 3);
    script_add(LINE_A, 0);
    script_add(LINE_B, 0);
    script_add(LINE_C, 0);
    script_add(LINE_D, 0);

    // confidences 3, 1, 2 and 0 for A, B, C and D, then E replaces the lowest (D in the last way)
    script_add(LINE_A, 0, 5);
    script_add(LINE_C, 0, 4);
    script_add(LINE_B, 0, 3);
    script_add(LINE_E, 0, 3);
    script_add(LINE_A, 0);
    script_add(LINE_B, 0);
    script_add(LINE_C, 0);
    script_add(LINE_D, 0);
    script_add(LINE_E, 0);

    // E up to 1 ties with B, and F replaces the lower-numbered way of the two (B)
    script_add(LINE_E, 0, 2);
    script_add(LINE_F, 0, 3);
    script_add(LINE_A, 0);
    script_add(LINE_B, 0);
    script_add(LINE_C, 0);
    script_add(LINE_E, 0);
    script_add(LINE_F, 0);

    // the two lines that took turns, now trained one after the other
    script_add(LINE_P, 0, 3);
    script_add(LINE_Q, 0, 3);
    script_add(LINE_P, 0);
    script_add(LINE_Q, 0);
  endfunction

  function automatic logic [45:0] set_address(input int b, input int index, input int low_step, input logic [13:0] high,
                                              input logic [6:0] upper, input logic [8:0] top);
    logic [7:0] low;
    low = 8'(b + banks * low_step);
    return {top, upper, high, 8'(index) ^ low, low};
  endfunction

  task automatic predict_sets();
    int start;
    int threshold;
    logic [6:0] owners [MAX_BANKS][2];
    logic [45:0] lines [MAX_BANKS][SET_LINES];
    string start_name;

    if ($isunknown(start_probe)) start = 2;
    else if (start_probe == '0) start = 0;
    else if (start_probe == '1) start = 1;
    else start = 2;
    start_name = (start == 0) ? "zeros" : (start == 1) ? "ones" : "unknown";

    // Sets 36 to 62, which the cases before this one do not use. Tags differ in bits 29:16, except B,
    // which differs from A only in its low byte. No tag is all ones, so none meets a way left by a
    // start at ones.
    set_of_index.delete();
    for (int b = 0; b < banks; b++) begin
      logic [8:0] top;
      logic [6:0] upper;
      logic [13:0] high;
      top = 9'($urandom);
      upper = 7'($urandom);
      high = 14'(16'h0400 + 32 * (seed % 64));
      lines[b][LINE_S] = set_address(b, 37 + 3 * b, 1, high, upper, top);
      lines[b][LINE_A] = set_address(b, 36 + 3 * b, 2, high + 14'd1, upper, top);
      lines[b][LINE_B] = set_address(b, 36 + 3 * b, 3, high + 14'd1, upper, top);
      lines[b][LINE_C] = set_address(b, 36 + 3 * b, 2, high + 14'd2, upper, top);
      lines[b][LINE_D] = set_address(b, 36 + 3 * b, 2, high + 14'd3, upper, top);
      lines[b][LINE_E] = set_address(b, 36 + 3 * b, 2, high + 14'd4, upper, top);
      lines[b][LINE_F] = set_address(b, 36 + 3 * b, 2, high + 14'd5, upper, top);
      lines[b][LINE_A2] = lines[b][LINE_A] ^ (46'd1 << 30);
      lines[b][LINE_P] = set_address(b, 38 + 3 * b, 4, high + 14'd6, upper, top);
      lines[b][LINE_Q] = set_address(b, 38 + 3 * b, 4, high + 14'd7, upper, top);
      owners[b][0] = 7'($urandom);
      owners[b][1] = owners[b][0] ^ 7'h2B;
      for (int k = 0; k < 3; k++) begin
        set_of_index[b * 256 + 36 + 3 * b + k] = 3 * b + k;
        set_clear(3 * b + k, start);
      end
    end
    set_checked = 0;
    set_exact = 0;
    set_parked = 0;
    script_build();

    threshold = 2;
    foreach (script_line[i]) begin
      int first;
      bit parked;
      if (script_line[i] < 0) begin
        threshold = script_value[i];
        axi_write(REG_CTRL, 32'h01 | (threshold << 4), 4'hF);
        steps(10);
        continue;
      end
      first = next_seq;
      for (int b = 0; b < banks; b++) begin
        void'(req_push(OP_MISS, 7'($urandom), owners[b][script_value[i]], lines[b][script_line[i]]));
        req_idle(3);
      end
      wait_verdicts();
      parked = 1'b0;
      for (int b = 0; b < banks; b++) begin
        set_miss(first + b, threshold, $sformatf("predictor sets, step %0d, line %s", i, set_line_names[script_line[i]]));
        if (r_code[first + b] == PARK_SNOOP) parked = 1'b1;
      end
      if (parked) begin
        release_all();
        drain();
      end
    end
    $display("predictor sets: arrays start at %s, %0d misses checked, %0d with one allowed verdict, %0d predicted",
             start_name, set_checked, set_exact, set_parked);
    if (start != 2 && set_exact != set_checked) fail("predictor sets: a known start left a verdict open");
  endtask

  task automatic test_predict();
    int parked_lines;
    logic [45:0] a;
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0020, 32'h0000_0000);
    latency_checked = 1'b1;

    // the exact training rule at each threshold, on lines of their own index
    foreach (predict_thresholds[i]) predict_exact(predict_thresholds[i], i);

    // every training path on sets of their own
    predict_sets();
    axi_write(REG_CTRL, 32'h20, 4'hF);
    steps(10);

    // parking disabled: never a PARK_SNOOP
    for (int n = 0; n < 40; n++) begin
      void'(req_push(OP_MISS, 7'(n), 7'(3), line_address(n % banks, 7)));
      req_idle(7);
    end
    wait_verdicts();
    for (int n = next_seq - 40; n < next_seq; n++) if (r_code[n] != FORWARD) fail("miss parked with parking disabled");

    // with the predictor, a line missed every ten cycles by one owner parks within twelve misses
    axi_write(REG_CTRL, 32'h21, 4'hF);
    steps(10);
    parked_lines = 0;
    for (int n = 0; n < 6; n++) begin
      int s;
      int parked;
      a = fresh_address((n * 3) % banks);
      parked = 0;
      for (int m = 0; m < 12 && !parked; m++) begin
        s = req_push(OP_MISS, 7'(m), 7'(n + 20), a);
        req_idle(9);
        wait_verdicts();
        if (r_code[s] == PARK_SNOOP) parked = 1;
      end
      if (!parked) fail($sformatf("line %h was not predicted after 12 misses from one owner", a));
      else parked_lines++;
      // joins park on the entry whatever the predictor says
      void'(req_push(OP_MISS, 7'(99), 7'(1), a));
      wait_verdicts();
      release_all();
      drain();
    end
    drain();
    check_counters();
  endtask

  task automatic test_release();
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);
    latency_checked = 1'b1;
    drain_rate();
    check_line_credits_settled();
    check_counters();
    cut_lines();
    cut_line_races();
  endtask

  // The sender goes down right after the edge that took beat 0 of its current line and repeats that line's
  // headers while it is down. li is the line's place in the line log.
  function automatic void sender_cut(output int li);
    li = line_count;
    sender_up = 1'b0;
    sender_garbage = 1'b1;
    sender_mimic = sender_cur;
    mimic_beats = 0;
  endfunction

  task automatic sender_back(input int down, input int li, input logic [45:0] addr);
    steps(down);
    sender_up = 1'b1;
    sender_garbage = 1'b0;
    sender_mimic = -1;
    wait_link_up();
    if (!l_cut.exists(li) || !l_cut[li] || l_addr[li] != addr)
      fail($sformatf("line %0d was not seen cut after its first beat", li));
  endtask

  // Lines cut between their beats. The sender goes down right after beat 0 of a line for the parking p
  // (or for address addr with no parking when p < 0), repeats that line's headers while it is down and
  // comes back after down cycles. li is the line's place in the line log.
  task automatic cut_after_first(input int p, input logic [1:0] kind, input logic [45:0] addr, input int down,
                                 input int joins, output int li);
    int id;
    int probe;
    logic [9:0] tag;
    tag = (p >= 0) ? {1'(p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])} : 10'($urandom);
    // a miss of the parked line taken two edges ahead of beat 0 reaches DEC at the cut line's LM
    probe = -1;
    if (p >= 0) begin
      probe = req_push(OP_MISS, 7'($urandom), 7'(4), p_addr[p]);
      steps(2);
    end
    id = line_push(kind, (kind == WRITEBACK) ? 10'($urandom) : tag, (p >= 0) ? p_addr[p] : addr);
    while (!(sender_mid && sender_cur == id)) step();
    sender_cut(li);
    // misses of the same line taken one and two edges after beat 0 meet the writeback history if a cut
    // writeback wrote it
    repeat (joins) void'(req_push(OP_MISS, 7'($urandom), 7'(3), (p >= 0) ? p_addr[p] : addr));
    sender_back(down, li, (p >= 0) ? p_addr[p] : addr);
    if (probe >= 0) begin
      wait_verdicts();
      if (r_k[probe] != l_j[li] - 2)
        fail($sformatf("miss of %h taken at %0d, not two edges before beat 0 at %0d",
                       p_addr[p], trace_edge(r_k[probe]), trace_edge(l_j[li])));
      else if (r_code[probe] != FORWARD)
        fail($sformatf("miss of %h at the LM of its cut line got verdict %0d, expected FORWARD", p_addr[p], r_code[probe]));
    end
  endtask

  // A complete line for a parking whose cut line returned it is dropped
  task automatic late_line(input int p, input logic [1:0] kind);
    int li;
    li = line_count;
    if (kind == WRITEBACK) release_line(p, 1'b0);
    else void'(line_push(kind, {1'(p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])}, p_addr[p]));
    while (lsend_q.size() > 0 || sender_mid) step();
    steps(8);
    if (line_count <= li || l_addr[li] != p_addr[p] || l_cut[li])
      fail($sformatf("complete line for %h was not taken", p_addr[p]));
    else if (!line_park.exists(li) || line_park[li] != -1)
      fail($sformatf("complete line for %h after its cut line was not dropped", p_addr[p]));
  endtask

  // Every waiter of the parking p gets one RETURN and no copy, and its cut line li leaves no parking
  task automatic check_cut_returned(input int p, input int li, input int waiters, input string what);
    int guard;
    int returned;
    int copies;
    guard = 0;
    while (p_unobs[p] > 0 && guard < 200) begin
      step();
      guard++;
    end
    if (!line_park.exists(li) || line_park[li] != -1 || p_fate[p] != FATE_RETURN)
      fail($sformatf("%s did not return its parking", what));
    returned = 0;
    copies = 0;
    foreach (w_park[s]) begin
      if (w_park[s] == p && w_out[s] == OUT_RETURN) returned++;
      if (w_park[s] == p && (w_out[s] == OUT_DATA || w_out[s] == OUT_LOST)) copies++;
    end
    if (returned != waiters || copies != 0)
      fail($sformatf("%s: %0d of %0d waiters got RETURN and %0d got a copy", what, returned, waiters, copies));
  endtask

  task automatic dropped_delta(input logic [31:0] dropped_start, input int expected, input string what);
    logic [31:0] value;
    steps(16);
    axi_read(REG_DROPPED, value);
    if (value - dropped_start != 32'(expected))
      fail($sformatf("%s: DROPPED went up by %0d, expected %0d", what, value - dropped_start, expected));
  endtask

  // Cut lines after the release run's drain: six parked lines, each cut after beat 0 and then sent
  // whole, and two cut writebacks of lines that are not parked
  task automatic cut_lines();
    logic [1:0] kinds [3];
    logic [31:0] dropped_start;
    int b;
    int p;
    int previous;
    int li;
    kinds = '{WRITEBACK, SNOOP_DATA, SNOOP_NODATA};
    b = seed % banks;

    for (int round = 0; round < 6; round++) begin
      logic [1:0] kind;
      kind = kinds[round % 3];

      // a complete line through the buffer slot first, so that stale data of it would show in a copy
      park_line(fresh_address(b), CUT_WAITERS, previous);
      if (previous < 0) fail("line did not park ahead of the cut line");
      else release_line(previous, round % 2 == 1);
      drain();

      park_line(fresh_address(b), CUT_WAITERS, p);
      wait_verdicts();
      steps(8);
      if (p < 0 || p_count[p] != CUT_WAITERS) begin
        fail($sformatf("round %0d: line did not park with %0d waiters", round, CUT_WAITERS));
        continue;
      end
      axi_read(REG_DROPPED, dropped_start);
      cut_after_first(p, kind, '0, 20 + $urandom % 21, 0, li);
      check_cut_returned(p, li, CUT_WAITERS, $sformatf("round %0d, cut line of kind %0d", round, kind));
      late_line(p, kind);
      dropped_delta(dropped_start, 2, $sformatf("round %0d, cut line of kind %0d and the complete line after it", round, kind));
    end

    // A cut writeback of a line that is not parked writes no history, so misses of that line taken
    // right after it still park
    for (int round = 0; round < 2; round++) begin
      logic [45:0] a;
      int first;
      a = fresh_address(b);
      axi_read(REG_DROPPED, dropped_start);
      first = next_seq;
      cut_after_first(-1, WRITEBACK, a, 20 + $urandom % 21, 2, li);
      wait_verdicts();
      if (r_code[first] != PARK_SNOOP)
        fail($sformatf("miss after a cut writeback got verdict %0d, expected PARK_SNOOP", r_code[first]));
      dropped_delta(dropped_start, 1, "cut writeback of a line not parked");
      drain();
    end

    // A complete writeback of a line that is not parked, taken two edges after a miss of that line,
    // meets the miss at DEC in the writeback's LX cycle and makes it FORWARD, in every bank
    for (int bank = 0; bank < banks; bank++) begin
      logic [45:0] a;
      int probe;
      a = fresh_address(bank);
      probe = req_push(OP_MISS, 7'($urandom), 7'(3), a);
      steps(2);
      li = line_count;
      void'(line_push(WRITEBACK, 10'($urandom), a));
      while (lsend_q.size() > 0 || sender_mid) step();
      wait_verdicts();
      if (line_count <= li || l_addr[li] != a)
        fail($sformatf("writeback of %h in bank %0d was not taken", a, bank));
      else if (r_k[probe] != l_j[li] - 2)
        fail($sformatf("miss of %h taken at %0d, not two edges before the writeback at %0d",
                       a, trace_edge(r_k[probe]), trace_edge(l_j[li])));
      else if (r_code[probe] != FORWARD)
        fail($sformatf("miss of %h two edges before its writeback got verdict %0d, expected FORWARD", a, r_code[probe]));
      drain();
    end

    drain();
    check_line_credits_settled();
    check_counters();
  endtask

  // Beat 0 of a line of this kind for the parking p is taken at edge line_edge and the line is cut after it.
  // A CANCEL of the same line is taken at edge cancel_edge unless that is negative.
  task automatic cut_line_at(input int p, input logic [1:0] kind, input longint line_edge, input longint cancel_edge,
                             output int li, output int cancel);
    int id;
    logic [9:0] tag;
    tag = (kind == WRITEBACK) ? 10'($urandom) : {1'(p_gen[p]), 5'(p_entry[p]), 4'(p_bank[p])};
    cancel = (cancel_edge >= 0) ? req_new(OP_CANCEL, 7'($urandom), 7'(5), p_addr[p]) : -1;
    id = -1;
    li = -1;
    if (line_edge <= cycle || (cancel >= 0 && cancel_edge <= cycle)) begin
      fail($sformatf("cut line of %h scheduled at %0d, which has passed", p_addr[p], trace_edge(line_edge)));
      return;
    end

    while (cycle < line_edge || cycle < cancel_edge) begin
      if (cycle + 1 == line_edge) id = line_push(kind, tag, p_addr[p]);
      if (cancel >= 0 && cycle + 1 == cancel_edge) req_q.push_back(cancel);
      step();
      if (cycle == line_edge) begin
        if (!(sender_mid && sender_cur == id)) begin
          fail($sformatf("beat 0 of the line for %h was not taken at %0d", p_addr[p], trace_edge(line_edge)));
          return;
        end
        sender_cut(li);
      end
    end

    sender_back(20 + $urandom % 21, li, p_addr[p]);
    if (cancel >= 0 && r_k[cancel] != cancel_edge)
      fail($sformatf("CANCEL of %h taken at %0d, not at %0d", p_addr[p], trace_edge(r_k[cancel]), trace_edge(cancel_edge)));
  endtask

  // Edge of a timeout tick while TIMEOUT[15:8] is 1. A line parks and its RETURN marks the tick roughly.
  // A second line parks, and misses of it decide one per edge around the next tick. A miss that decides
  // before the tick joins the line, and the first one at the tick is forwarded, as the entry leaves PARKED
  // at that edge.
  task automatic find_tick(input int b, output longint tick);
    int p;
    int first;
    int guard;
    longint returned;
    tick = -1;
    park_line(fresh_address(b), 1, p);
    guard = 0;
    while (p >= 0 && p_unobs[p] > 0 && guard < 2 * TICK_CYCLES) begin
      step();
      guard++;
    end
    if (p < 0 || p_unobs[p] > 0) begin
      fail("line parked under a timeout of one tick did not return");
      return;
    end
    returned = cycle;

    park_line(fresh_address(b), 1, p);
    if (p < 0) begin
      fail("line did not park for the tick search");
      return;
    end
    while (cycle + 5 < returned + TICK_CYCLES - TICK_SEARCH) step();
    first = next_seq;
    repeat (TICK_SEARCH + 4) void'(req_push(OP_MISS, 7'($urandom), 7'(6), p_addr[p]));
    wait_verdicts();
    for (int s = first; s < next_seq; s++) begin
      if (r_code[s] == PARK) continue;
      if (s > first && r_k[s] == r_k[s - 1] + 1) tick = r_k[s] + 4;
      break;
    end
    if (tick < 0)
      fail($sformatf("no timeout tick found among misses deciding from %0d to %0d",
                     trace_edge(r_k[first] + 4), trace_edge(r_k[next_seq - 1] + 4)));
    drain();
  endtask

  // Cut lines meeting a CANCEL of the same line and the timeout of its entry. The offset is the cut line's
  // LM edge less the CANCEL's DEC edge or the tick edge, from -3 to 3. Whichever comes first, every waiter
  // gets one RETURN, the cut line counts once in DROPPED and a complete line after it finds no parking.
  task automatic cut_line_races();
    logic [1:0] kinds [3];
    logic [31:0] dropped_start;
    longint tick;
    longint later_tick;
    longint line_edge;
    int offset;
    int waiters;
    int phase;
    int ticks;
    int p;
    int li;
    int cancel;
    string what;
    kinds = '{WRITEBACK, SNOOP_DATA, SNOOP_NODATA};

    // against a CANCEL, with the timeout off
    for (int round = 0; round < 21; round++) begin
      logic [1:0] kind;
      kind = kinds[round % 3];
      offset = round / 3 - 3;
      waiters = 2 + (round / 3) % 3;
      what = $sformatf("cut line of kind %0d at offset %0d from a CANCEL", kind, offset);
      park_line(fresh_address((seed + round) % banks), waiters, p);
      wait_verdicts();
      steps(8);
      if (p < 0 || p_count[p] != waiters) begin
        fail($sformatf("%s: line did not park with %0d waiters", what, waiters));
        continue;
      end
      axi_read(REG_DROPPED, dropped_start);
      line_edge = cycle + 8;
      cut_line_at(p, kind, line_edge, line_edge - 2 - offset, li, cancel);
      if (li < 0) continue;
      wait_verdicts();
      if (r_code[cancel] != CANCEL_DONE) fail($sformatf("%s: CANCEL got verdict %0d", what, r_code[cancel]));
      check_cut_returned(p, li, waiters, what);
      late_line(p, kind);
      dropped_delta(dropped_start, 2, what);
    end
    drain();

    // against the timeout, 21 rounds at one tick and three at two ticks
    axi_write(REG_TIMEOUT, 32'h0000_0100, 4'hF);
    steps(10);
    find_tick((seed + 1) % banks, tick);
    for (int round = 0; round < 24 && tick >= 0; round++) begin
      logic [1:0] kind;
      kind = kinds[round % 3];
      offset = (round < 21) ? round / 3 - 3 : 0;
      ticks = (round < 21) ? 1 : 2;
      waiters = 2 + (round / 3) % 3;
      what = $sformatf("cut line of kind %0d at offset %0d from a timeout of %0d ticks", kind, offset, ticks);
      if (round == 21) begin
        axi_write(REG_TIMEOUT, 32'h0000_0200, 4'hF);
        steps(10);
      end

      // park early between two ticks, so that the entry times out at the ticks-th tick from here
      do begin
        step();
        phase = int'((cycle - tick) % TICK_CYCLES);
      end while (phase < 8 || phase > 160);
      line_edge = cycle - phase + ticks * TICK_CYCLES + offset - 2;
      park_line(fresh_address((seed + round) % banks), waiters, p);
      wait_verdicts();
      steps(8);
      if (p < 0 || p_count[p] != waiters) begin
        fail($sformatf("%s: line did not park with %0d waiters", what, waiters));
        continue;
      end
      axi_read(REG_DROPPED, dropped_start);
      cut_line_at(p, kind, line_edge, -1, li, cancel);
      if (li < 0) continue;
      check_cut_returned(p, li, waiters, what);
      late_line(p, kind);
      dropped_delta(dropped_start, 2, what);
    end

    // the ticks kept their phase through the rounds
    axi_write(REG_TIMEOUT, 32'h0000_0100, 4'hF);
    steps(10);
    find_tick((seed + 2) % banks, later_tick);
    if (tick >= 0 && later_tick >= 0 && (later_tick - tick) % TICK_CYCLES != 0)
      fail($sformatf("timeout tick at %0d, and at %0d before the rounds", trace_edge(later_tick), trace_edge(tick)));
    axi_write(REG_TIMEOUT, 32'h0000_0000, 4'hF);
    steps(10);
    drain();
    check_line_credits_settled();
    check_counters();
  endtask

  task automatic test_xcheck();
    power_up();
    wait_link_up();
    setup_registers(32'h0000_0023, 32'h0000_0000);
    fill_pool();
    for (int c = 0; c < 300; c++) begin
      collect_locks(0, 20, 2);
      if (req_q.size() < 2) next_request($urandom % banks, 1'b1, 50, 1'b1);
      if (lsend_q.size() < 2) next_line(1'b1, 10, 0);
      step();
    end
    drain();
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "tables": test_tables();
      "timeout": test_timeout();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "reset_mixed": test_reset_mixed();
      "random": test_random();
      "predict": test_predict();
      "release": test_release();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------------------------
  // Watchdog
  initial begin
    longint watchdog_cycles;
    watchdog_cycles = 40000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
    end
  end

  function automatic void report_end();
    if (vexp_q.size() > 0) fail($sformatf("%0d requests never got a verdict", vexp_q.size()));
    if (b_exp_q.size() > 0 || r_exp_q.size() > 0) fail("AXI responses missing at the end");
    $display("test %s seed %0d: %0d cycles", test_name, seed, cycle);
    $display("traffic: %0d requests, %0d line beats, %0d response beats", stat_requests, stat_line_beats, stat_rsp_beats);
    $display("worst verdict latency %0d, worst release latency %0d over %0d checked releases, most verdicts outstanding %0d",
             max_verdict_latency, max_release_latency, release_checked_count, max_outstanding_verdicts);
    $display("%0d verdicts held to a latency of exactly 6", verdict_exact_count);
  endfunction

  // Bench state at time zero. It is kept out of the run-control block, whose simulation
  // otherwise read back its own time-zero values of counters that the monitor updates.
  bit init_done = 1'b0;

  initial begin
    errors = 0;
    cycle = 0;
    trace_base = 0;
    checks_on = 1'b0;
    model_on = 1'b0;
    latency_checked = 1'b0;
    max_verdict_latency = 0;
    max_release_latency = 0;
    release_checked_count = 0;
    max_outstanding_verdicts = 0;
    core_rst_fall = -100;
    core_rst_rise = -100;
    ctrl_rst_fall = -100;
    ctrl_rst_rise = -100;
    core_rst_pin_prev = 1'b0;
    ctrl_rst_pin_prev = 1'b0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_epoch = 0;
    next_seq = 1;
    next_park = 0;
    next_line_id = 0;
    line_count = 0;
    address_count = 0;
    model_t = 0;
    m_req = 0;
    m_line = 0;
    req_valid = 1'b0;
    req_data = '0;
    req_taken = 1'b0;
    req_pause = 1'b0;
    vrd_ready = 1'b1;
    vrd_ready_mode = 0;
    vrd_ready_percent = 50;
    lin_valid = 1'b0;
    lin_hdr = '0;
    lin_data = '0;
    lin_tx_up = 1'b0;
    sender_credits = 0;
    sender_mid = 1'b0;
    sender_cur = 0;
    sender_hold = 1'b0;
    sender_up = 1'b0;
    sender_garbage = 1'b0;
    sender_mimic = -1;
    mimic_beats = 0;
    rsp_credit = 1'b0;
    rsp_rx_up = 1'b0;
    rcv_outstanding = 0;
    rcv_held = 0;
    rcv_grant = 0;
    rcv_mode = 0;
    rcv_link_prev = 1'b0;
    receiver_up = 1'b0;
    bready_random = 1'b0;
    rready_random = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    vrd_prev_valid = 1'b0;
    vrd_prev_xfer = 1'b0;
    vrd_prev_data = '0;
    vrd_load = 0;
    vrd_ready_low_edge = -100;
    vrd_last_xfer = -100;
    verdict_exact_count = 0;
    copy_open = 1'b0;
    copy_lost = 1'b0;
    copy_requester = '0;
    copy_txn = '0;
    copy_data0 = '0;
    copy_load = 0;
    line_mid = 1'b0;
    lin_up_prev = 1'b0;
    lin_pulses = 0;
    lin_beats = 0;
    lin_grant_run = 0;
    lin_grant_done = 1'b1;
    rsp_rx_low_edge = -1;
    foreach (credit_history[i]) credit_history[i] = 0;
    bvalid_prev = 1'b0;
    rvalid_prev = 1'b0;
    bresp_prev = '0;
    r_prev = '0;
    ctrl_edges = 0;
    aw_open = 0;
    w_open = 0;
    ar_open = 0;
    csr_ctrl = CTRL_DEFAULT;
    csr_timeout = TIMEOUT_DEFAULT;
    ctrl_before = CTRL_DEFAULT;
    timeout_before = TIMEOUT_DEFAULT;
    ctrl_change_edge = -100;
    timeout_change_edge = -100;
    stat_requests = 0;
    stat_line_beats = 0;
    stat_rsp_beats = 0;
    banks = 8;
    for (int b = 0; b < MAX_BANKS; b++)
      for (int e = 0; e < ENTRIES; e++) begin
        e_state[b][e] = E_FREE;
        e_park[b][e] = -1;
        e_gen[b][e] = -1;
      end
    model_clear();

    keep_parked = -1;
    background_on = 1'b0;
    rotate_bank = 0;
    init_done = 1'b1;
  end

  // Run control

  initial begin
    wait (init_done);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_on = $test$plusargs("trace");
    void'($urandom(seed));

    run_test(test_name);

    report_end();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
