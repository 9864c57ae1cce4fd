// Control registers. An AXI4-Lite slave on ctrl_clk holds one write and one
// read at a time, and bready and rready advance their response registers
// directly. The event counters run on core_clk, and both crossings between
// the clocks are ordinary synchronous paths because ctrl_clk is divided from
// core_clk. The control fields are copied into core flops before they fan
// out to the banks.
module ctrl_regs
  import oarlock_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic ctrl_clk,
  input  logic ctrl_rst,
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // events, core clock
  input  logic request_taken,
  input  logic verdict_parked,
  input  logic verdict_forwarded,
  input  logic verdict_returned,
  input  logic copy_sent,
  input  logic line_filtered,
  input  logic [BANKS-1:0] line_dropped,

  // status, core clock
  input  logic receiver_up,
  input  logic sender_up,

  // control fields, core clock
  output logic park_enable,
  output logic park_all,
  output logic [1:0] threshold,
  output logic [7:0] timeout_ticks
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h00C;
  localparam logic [11:0] ADDR_REQUESTS = 12'h010;
  localparam logic [11:0] ADDR_PARKED = 12'h014;
  localparam logic [11:0] ADDR_FORWARDED = 12'h018;
  localparam logic [11:0] ADDR_RETURNED = 12'h01C;
  localparam logic [11:0] ADDR_RESPONSES = 12'h020;
  localparam logic [11:0] ADDR_DROPPED = 12'h024;

  // write address and data
  logic aw_full;
  logic [11:0] aw_addr;
  logic w_full;
  logic [15:0] w_data;
  logic [1:0] w_strb;
  logic aw_take;
  logic w_take;
  logic commit;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign commit = aw_full & w_full & (~axi_bvalid | axi_bready);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      aw_full <= aw_take | (aw_full & ~commit);
      w_full <= w_take | (w_full & ~commit);
      axi_awready <= ~(aw_take | (aw_full & ~commit));
      axi_wready <= ~(w_take | (w_full & ~commit));
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (aw_take) begin
      aw_addr <= axi_awaddr;
    end
    if (w_take) begin
      w_data <= axi_wdata[15:0];
      w_strb <= axi_wstrb[1:0];
    end
  end

  // control registers
  logic ctrl_park_enable;
  logic ctrl_park_all;
  logic [1:0] ctrl_threshold;
  logic [15:0] ctrl_timeout;
  logic write_ctrl;
  logic write_timeout;
  logic write_mapped;

  assign write_ctrl = commit & (aw_addr == ADDR_CTRL);
  assign write_timeout = commit & (aw_addr == ADDR_TIMEOUT);
  assign write_mapped = (aw_addr == ADDR_CTRL) | (aw_addr == ADDR_TIMEOUT);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      ctrl_park_enable <= 1'b0;
      ctrl_park_all <= 1'b0;
      ctrl_threshold <= 2'd2;
      ctrl_timeout <= 16'h1000;
    end else begin
      if (write_ctrl && w_strb[0]) begin
        ctrl_park_enable <= w_data[0];
        ctrl_park_all <= w_data[1];
        ctrl_threshold <= w_data[5:4];
      end
      if (write_timeout && w_strb[0]) begin
        ctrl_timeout[7:0] <= w_data[7:0];
      end
      if (write_timeout && w_strb[1]) begin
        ctrl_timeout[15:8] <= w_data[15:8];
      end
    end
  end

  // write response
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      axi_bvalid <= 1'b0;
    end else if (commit) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (commit) begin
      axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // read address
  logic ar_full;
  logic [11:0] ar_addr;
  logic ar_take;
  logic read_done;

  assign ar_take = axi_arvalid & axi_arready;
  assign read_done = ar_full & (~axi_rvalid | axi_rready);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      ar_full <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      ar_full <= ar_take | (ar_full & ~read_done);
      axi_arready <= ~(ar_take | (ar_full & ~read_done));
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ar_take) begin
      ar_addr <= axi_araddr;
    end
  end

  // Event counters, core clock. The events are registered first, to keep
  // their decode off the 32-bit increment.
  logic core_up;
  logic seen_request;
  logic seen_parked;
  logic seen_forwarded;
  logic seen_returned;
  logic seen_copy;
  logic seen_filtered;
  logic seen_dropped;
  logic [31:0] count_requests;
  logic [31:0] count_parked;
  logic [31:0] count_forwarded;
  logic [31:0] count_returned;
  logic [31:0] count_responses;
  logic [31:0] count_dropped;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_up <= 1'b0;
      seen_request <= 1'b0;
      seen_parked <= 1'b0;
      seen_forwarded <= 1'b0;
      seen_returned <= 1'b0;
      seen_copy <= 1'b0;
      seen_filtered <= 1'b0;
      seen_dropped <= 1'b0;
      count_requests <= '0;
      count_parked <= '0;
      count_forwarded <= '0;
      count_returned <= '0;
      count_responses <= '0;
      count_dropped <= '0;
    end else begin
      core_up <= 1'b1;
      seen_request <= request_taken;
      seen_parked <= verdict_parked;
      seen_forwarded <= verdict_forwarded;
      seen_returned <= verdict_returned;
      seen_copy <= copy_sent;
      seen_filtered <= line_filtered;
      seen_dropped <= |line_dropped;
      count_requests <= count_requests + 32'(seen_request);
      count_parked <= count_parked + 32'(seen_parked);
      count_forwarded <= count_forwarded + 32'(seen_forwarded);
      count_returned <= count_returned + 32'(seen_returned);
      count_responses <= count_responses + 32'(seen_copy);
      count_dropped <= count_dropped + 32'(seen_filtered) + 32'(seen_dropped);
    end
  end

  // read data
  logic [31:0] read_word;
  logic read_mapped;

  always_comb begin
    read_word = '0;
    read_mapped = 1'b1;
    case (ar_addr)
      ADDR_CTRL: read_word = {26'd0, ctrl_threshold, 2'd0, ctrl_park_all, ctrl_park_enable};
      ADDR_TIMEOUT: read_word = {16'd0, ctrl_timeout};
      ADDR_STATUS: read_word = {29'd0, sender_up, receiver_up, core_up};
      ADDR_ID: read_word = {8'd0, 8'(SLOTS), 8'(ENTRIES), 4'd0, 4'(BANKS)};
      ADDR_REQUESTS: read_word = count_requests;
      ADDR_PARKED: read_word = count_parked;
      ADDR_FORWARDED: read_word = count_forwarded;
      ADDR_RETURNED: read_word = count_returned;
      ADDR_RESPONSES: read_word = count_responses;
      ADDR_DROPPED: read_word = count_dropped;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      axi_rvalid <= 1'b0;
    end else if (read_done) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // The read data register is clock gated, so that rready reaches only
  // the gate's enable.
  logic read_clk;

  clock_gate u_read_gate (
    .clk(ctrl_clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_word;
    axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  // control fields into the core domain
  always_ff @(posedge core_clk) begin
    park_enable <= ctrl_park_enable;
    park_all <= ctrl_park_all;
    threshold <= ctrl_threshold;
    timeout_ticks <= ctrl_timeout[15:8];
  end

endmodule
