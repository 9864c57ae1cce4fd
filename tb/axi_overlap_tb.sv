// AXI4-Lite slave under back-pressure: addresses and data offered while a response waits for its ready.
//
// The interface specification (section Registers) lets the slave take the next address while the
// response before it waits, and fixes that the next write is stored, or the next read made, no earlier
// than the edge that transfers that response. The locked bench's master never offers an address while
// a response waits, so this bench drives the block's AXI port alone, with the core ports idle, from a
// master that raises valids and lowers readies at random. It checks, from the ports only:
//   - a B or R response keeps valid and its payload until its ready (AXI4-Lite);
//   - one response for each access, in order, with OKAY for CTRL and TIMEOUT writes and for mapped
//     reads, and SLVERR for read-only, unmapped or unaligned addresses (section Registers);
//   - no new B response is raised while the one before it waits, which is when a later write could be
//     stored too early;
//   - read data from a model of CTRL and TIMEOUT in which a write takes effect at the edge that raises
//     its B valid: a read returns a value that the register held between the edge that took its address
//     and the edge that raised its R valid, so a write stored before the response ahead of it is
//     transferred shows as a wrong value;
//   - ID reads 0x00201805, and REQUESTS 0 with the core ports idle;
//   - port_checks, as in every run of the main bench;
//   - that the case arose: at least one address or data transfer while a response waited, in each channel.
// Plusargs: +seed=N, +accesses=N (default 400), +period_ns=P.
`timescale 1ns / 1ps

module axi_overlap_tb;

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
      ctrl_clk = ~ctrl_clk;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  logic core_rst_n;
  logic ctrl_rst_n;
  logic req_ready;
  logic vrd_valid;
  logic [95:0] vrd_data;
  logic lin_credit;
  logic lin_rx_up;
  logic rsp_valid;
  logic [63:0] rsp_hdr;
  logic [255:0] rsp_data;
  logic rsp_tx_up;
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
  logic [31:0] scan_out;

  oarlock u_dut (
    .core_clk    (core_clk),
    .ctrl_clk    (ctrl_clk),
    .core_rst_n  (core_rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .req_valid   (1'b0),
    .req_data    (96'd0),
    .req_ready   (req_ready),
    .vrd_valid   (vrd_valid),
    .vrd_data    (vrd_data),
    .vrd_ready   (1'b1),
    .lin_valid   (1'b0),
    .lin_hdr     (64'd0),
    .lin_data    (256'd0),
    .lin_credit  (lin_credit),
    .lin_tx_up   (1'b0),
    .lin_rx_up   (lin_rx_up),
    .rsp_valid   (rsp_valid),
    .rsp_hdr     (rsp_hdr),
    .rsp_data    (rsp_data),
    .rsp_credit  (1'b0),
    .rsp_tx_up   (rsp_tx_up),
    .rsp_rx_up   (1'b0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  port_checks u_port_checks (
    .core_clk    (core_clk),
    .ctrl_clk    (ctrl_clk),
    .core_rst_n  (core_rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .vrd_valid   (vrd_valid),
    .vrd_ready   (1'b1),
    .vrd_data    (vrd_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h0020_1805;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0020;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_1000;

  int failures;
  int edge_count;
  int seed;
  int accesses;
  bit running;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) $display("BENCH FAIL cycle %0d: %s", edge_count, message);
  endfunction

  // Addresses the master draws from: the two rw registers, read-only ones, an unmapped and an unaligned one
  logic [11:0] address_pool [7] = '{12'h000, 12'h004, 12'h000, 12'h004, 12'h00C, 12'h030, 12'h001};
  logic [11:0] read_pool [7] = '{12'h000, 12'h004, 12'h00C, 12'h010, 12'h030, 12'h002, 12'h000};

  // Register model: the value after each control edge, from the first edge after the reset
  logic [31:0] ctrl_after [$];
  logic [31:0] timeout_after [$];
  logic [31:0] ctrl_value;
  logic [31:0] timeout_value;

  // Accesses in flight, in the order the slave took them
  typedef struct {
    logic [11:0] addr;
    int taken;
  } read_t;
  typedef struct {
    logic [31:0] data;
    logic [3:0] strb;
  } wdata_t;
  logic [11:0] aw_queue [$];
  wdata_t w_queue [$];
  read_t ar_queue [$];
  // Responses raised and waiting to be matched with their access
  int writes_taken, writes_answered, reads_taken, reads_answered;
  int aw_while_b_waits, w_while_b_waits, ar_while_r_waits;

  // Port values just before the last edge
  logic last_bvalid, last_bready, last_rvalid, last_rready;
  logic [1:0] last_bresp, last_rresp;
  logic [31:0] last_rdata;
  logic [1:0] b_expect_resp;

  function automatic logic [31:0] apply_write(input logic [11:0] addr, input wdata_t w,
                                              input logic [31:0] ctrl, input logic [31:0] timeout,
                                              output logic [31:0] new_timeout);
    logic [31:0] new_ctrl;
    new_ctrl = ctrl;
    new_timeout = timeout;
    if (addr == 12'h000 && w.strb[0]) new_ctrl = w.data & 32'h0000_0033;
    if (addr == 12'h004) begin
      if (w.strb[0]) new_timeout[7:0] = w.data[7:0];
      if (w.strb[1]) new_timeout[15:8] = w.data[15:8];
    end
    return new_ctrl;
  endfunction

  function automatic logic read_mapped(input logic [11:0] addr);
    return addr inside {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                        12'h020, 12'h024};
  endfunction

  // Values the register held from just before edge first to just after edge last (edges counted from 0)
  function automatic bit value_seen(input logic [11:0] addr, input int first, input int last,
                                    input logic [31:0] data);
    for (int e = first - 1; e <= last; e++) begin
      logic [31:0] value;
      if (e < 0) value = (addr == 12'h000) ? CTRL_RESET : TIMEOUT_RESET;
      else value = (addr == 12'h000) ? ctrl_after[e] : timeout_after[e];
      if (value === data) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Monitor: reads the ports at each control edge, before the edge's updates
  always @(posedge ctrl_clk) begin
    if (running) begin
      logic b_raised, r_raised;
      // A response raised at the last edge: valid now, and before that edge either low or transferred
      b_raised = (axi_bvalid === 1'b1) && (!last_bvalid || last_bready);
      r_raised = (axi_rvalid === 1'b1) && (!last_rvalid || last_rready);

      // A waiting response keeps valid and payload
      if (last_bvalid && !last_bready) begin
        if (axi_bvalid !== 1'b1) fail("axi_bvalid fell before axi_bready");
        else if (axi_bresp !== last_bresp) fail("axi_bresp changed while the response waited");
      end
      if (last_rvalid && !last_rready) begin
        if (axi_rvalid !== 1'b1) fail("axi_rvalid fell before axi_rready");
        else if (axi_rdata !== last_rdata || axi_rresp !== last_rresp)
          fail($sformatf("read response changed while it waited: %h/%0d to %h/%0d",
                         last_rdata, last_rresp, axi_rdata, axi_rresp));
      end

      // The model's state after the last edge (edge_count - 1): a write takes effect at its B raise
      if (edge_count > 0) begin
        logic [31:0] c, t;
        c = ctrl_value;
        t = timeout_value;
        if (b_raised) begin
          if (aw_queue.size() == 0 || w_queue.size() == 0) begin
            fail("a write response was raised with no write address and data taken");
          end else begin
            logic [11:0] addr;
            wdata_t w;
            addr = aw_queue.pop_front();
            w = w_queue.pop_front();
            c = apply_write(addr, w, c, t, t);
            b_expect_resp = (addr == 12'h000 || addr == 12'h004) ? OKAY : SLVERR;
            if (axi_bresp !== b_expect_resp)
              fail($sformatf("write to %h answered %0d, expected %0d", addr, axi_bresp, b_expect_resp));
          end
          writes_answered++;
        end
        ctrl_value = c;
        timeout_value = t;
        ctrl_after.push_back(c);
        timeout_after.push_back(t);
        if (r_raised) begin
          if (ar_queue.size() == 0) begin
            fail("a read response was raised with no read address taken");
          end else begin
            read_t r;
            r = ar_queue.pop_front();
            if (!read_mapped(r.addr)) begin
              if (axi_rresp !== SLVERR) fail($sformatf("read of %h answered %0d, expected SLVERR", r.addr, axi_rresp));
            end else begin
              if (axi_rresp !== OKAY) fail($sformatf("read of %h answered %0d, expected OKAY", r.addr, axi_rresp));
              case (r.addr)
                12'h000, 12'h004:
                  if (!value_seen(r.addr, r.taken, edge_count - 1, axi_rdata))
                    fail($sformatf("read of %h taken at edge %0d and answered at edge %0d returned %h, which the register did not hold then (now %h)",
                                   r.addr, r.taken, edge_count - 1, axi_rdata,
                                   r.addr == 12'h000 ? ctrl_value : timeout_value));
                12'h00C: if (axi_rdata !== ID_VALUE) fail($sformatf("ID read %h", axi_rdata));
                12'h010: if (axi_rdata !== 32'd0) fail($sformatf("REQUESTS read %h with the core ports idle", axi_rdata));
                default: ;
              endcase
            end
          end
          reads_answered++;
        end
      end

      // Transfers at this edge
      if (axi_awvalid && axi_awready) begin
        aw_queue.push_back(axi_awaddr);
        if (axi_bvalid && !axi_bready) aw_while_b_waits++;
        writes_taken++;
      end
      if (axi_wvalid && axi_wready) begin
        wdata_t w;
        w.data = axi_wdata;
        w.strb = axi_wstrb;
        w_queue.push_back(w);
        if (axi_bvalid && !axi_bready) w_while_b_waits++;
      end
      if (axi_arvalid && axi_arready) begin
        read_t r;
        r.addr = axi_araddr;
        r.taken = edge_count;
        ar_queue.push_back(r);
        if (axi_rvalid && !axi_rready) ar_while_r_waits++;
        reads_taken++;
      end

      last_bvalid = axi_bvalid;
      last_bready = axi_bready;
      last_bresp = axi_bresp;
      last_rvalid = axi_rvalid;
      last_rready = axi_rready;
      last_rdata = axi_rdata;
      last_rresp = axi_rresp;
      edge_count++;
    end
  end

  // Master: one process a channel, each driving a quarter core period after a control edge, so that a
  // ready read there is the value that the next edge sees
  task automatic step();
    @(posedge ctrl_clk);
    #(period_ns / 4.0);
  endtask

  task automatic idle(input int most);
    if ($urandom_range(0, 2) == 0) repeat ($urandom_range(1, most)) step();
  endtask

  task automatic drive_aw();
    for (int i = 0; i < accesses; i++) begin
      bit taken;
      idle(4);
      axi_awvalid = 1'b1;
      axi_awaddr = address_pool[$urandom_range(0, 6)];
      do begin
        taken = (axi_awready === 1'b1);
        step();
      end while (!taken);
      axi_awvalid = 1'b0;
      axi_awaddr = 12'hxxx;
    end
  endtask

  task automatic drive_w();
    for (int i = 0; i < accesses; i++) begin
      bit taken;
      idle(4);
      axi_wvalid = 1'b1;
      axi_wdata = $urandom();
      axi_wstrb = 4'($urandom_range(0, 15));
      do begin
        taken = (axi_wready === 1'b1);
        step();
      end while (!taken);
      axi_wvalid = 1'b0;
      axi_wdata = 32'hxxxx_xxxx;
      axi_wstrb = 4'hx;
    end
  endtask

  task automatic drive_ar();
    for (int i = 0; i < accesses; i++) begin
      bit taken;
      idle(4);
      axi_arvalid = 1'b1;
      axi_araddr = read_pool[$urandom_range(0, 6)];
      do begin
        taken = (axi_arready === 1'b1);
        step();
      end while (!taken);
      axi_arvalid = 1'b0;
      axi_araddr = 12'hxxx;
    end
  endtask

  // Readies low often and sometimes for long, until the master has offered every access
  bit offers_done;

  task automatic drive_ready(ref logic ready);
    while (!offers_done) begin
      case ($urandom_range(0, 9))
        0, 1: begin ready = 1'b0; repeat ($urandom_range(4, 16)) step(); end
        2, 3, 4, 5: begin ready = 1'b0; step(); end
        default: begin ready = 1'b1; step(); end
      endcase
    end
    ready = 1'b1;
  endtask

  initial begin
    int waited;
    seed = 1;
    accesses = 400;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", accesses));
    void'($urandom(seed));
    failures = 0;
    running = 1'b0;
    edge_count = 0;
    ctrl_value = CTRL_RESET;
    timeout_value = TIMEOUT_RESET;
    offers_done = 1'b0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = 12'd0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_araddr = 12'd0;
    repeat (20) step();
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    waited = 0;
    while (!(axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1) && waited < 32) begin
      step();
      waited++;
    end
    if (waited >= 32) fail("the AXI readies did not rise after the control reset");
    last_bvalid = axi_bvalid;
    last_bready = axi_bready;
    last_bresp = axi_bresp;
    last_rvalid = axi_rvalid;
    last_rready = axi_rready;
    last_rdata = axi_rdata;
    last_rresp = axi_rresp;
    running = 1'b1;

    fork
      drive_aw();
      drive_w();
      drive_ar();
      drive_ready(axi_bready);
      drive_ready(axi_rready);
      begin
        // The ready processes end once every access has been offered and taken
        wait (writes_taken == accesses && reads_taken == accesses);
        offers_done = 1'b1;
      end
    join

    waited = 0;
    while ((writes_answered < accesses || reads_answered < accesses) && waited < 200) begin
      step();
      waited++;
    end
    repeat (8) step();
    if (writes_answered != accesses) fail($sformatf("%0d writes taken, %0d write responses", accesses, writes_answered));
    if (reads_answered != accesses) fail($sformatf("%0d reads taken, %0d read responses", accesses, reads_answered));
    if (aw_queue.size() != 0 || w_queue.size() != 0) fail("write address or data left without a response");
    if (aw_while_b_waits == 0) fail("no write address was taken while a write response waited: the case did not arise");
    if (w_while_b_waits == 0) fail("no write data was taken while a write response waited: the case did not arise");
    if (ar_while_r_waits == 0) fail("no read address was taken while a read response waited: the case did not arise");
    $display("FIGURE axi_overlap seed %0d: %0d writes, %0d reads, %0d control edges; taken while a response waited: %0d write addresses, %0d write data, %0d read addresses",
             seed, accesses, accesses, edge_count, aw_while_b_waits, w_while_b_waits, ar_while_r_waits);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // A run that hangs fails
  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
