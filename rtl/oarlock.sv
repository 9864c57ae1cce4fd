// Oarlock-SWP spin-wait coherence predictor, top level
module oarlock
  import oarlock_pkg::*;
#(
  parameter int BANKS = 5
) (
  input  logic core_clk,
  input  logic ctrl_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,

  // requests and verdicts
  input  logic req_valid,
  input  logic [95:0] req_data,
  output logic req_ready,
  output logic vrd_valid,
  output logic [95:0] vrd_data,
  input  logic vrd_ready,

  // lines and responses
  input  logic lin_valid,
  input  logic [63:0] lin_hdr,
  input  logic [255:0] lin_data,
  output logic lin_credit,
  input  logic lin_tx_up,
  output logic lin_rx_up,
  output logic rsp_valid,
  output logic [63:0] rsp_hdr,
  output logic [255:0] rsp_data,
  input  logic rsp_credit,
  output logic rsp_tx_up,
  input  logic rsp_rx_up,

  // control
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

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic ctrl_rst;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  reset_sync u_ctrl_reset (
    .clk(ctrl_clk),
    .rst_n(ctrl_rst_n),
    .test_mode(test_mode),
    .rst(ctrl_rst)
  );

  // dispatch
  logic [BANKS-1:0] dsp_valid;
  logic [2:0] dsp_op;
  logic [REQUESTER_W-1:0] dsp_requester;
  logic [REQUESTER_W-1:0] dsp_owner;
  logic [TXN_W-1:0] dsp_txn;
  logic [ADDR_W-1:0] dsp_addr;
  logic [INDEX_W-1:0] dsp_index;

  // reservation
  logic verdict_leaving;
  logic return_offered;
  logic return_room_stay;
  logic return_room_leave;
  logic return_waiting;
  logic tick;

  // line distribution
  logic [BANKS-1:0] lx_valid;
  logic lx_beat;
  logic [1:0] lx_kind;
  logic [ENTRY_W-1:0] lx_tag_entry;
  logic lx_tag_gen;
  logic [ADDR_W-1:0] lx_addr;
  logic [BEAT_W-1:0] lx_data;
  logic lx_second;

  // bank verdicts and returns
  logic [BANKS-1:0] bv_valid;
  logic [BANKS-1:0][2:0] bv_code;
  logic [BANKS-1:0][REQUESTER_W-1:0] bv_requester;
  logic [BANKS-1:0][TXN_W-1:0] bv_txn;
  logic [BANKS-1:0][ADDR_W-1:0] bv_addr;
  logic [BANKS-1:0][ENTRY_W-1:0] bv_tag_entry;
  logic [BANKS-1:0] bv_tag_gen;
  logic [BANKS-1:0] ret_valid;
  logic [BANKS-1:0][REQUESTER_W-1:0] ret_requester;
  logic [BANKS-1:0][TXN_W-1:0] ret_txn;
  logic [BANKS-1:0][ADDR_W-1:0] ret_addr;
  logic [BANKS-1:0] ret_ready;

  // bank responses
  logic [BANKS-1:0] cp_valid;
  logic [BANKS-1:0] cp_first;
  logic [BANKS-1:0][HDR_W-1:0] cp_hdr;
  logic [BANKS-1:0][23:0] cp_hdr_used;
  logic [BANKS-1:0][BEAT_W-1:0] cp_data;
  logic [BANKS-1:0] cp_take;
  logic [BANKS-1:0] line_dropped;

  // control fields
  logic park_enable;
  logic park_all;
  logic [1:0] threshold;
  logic [7:0] timeout_ticks;

  // events
  logic request_taken;
  logic verdict_parked;
  logic verdict_forwarded;
  logic verdict_returned;
  logic copy_sent;
  logic line_filtered;
  logic line_releasing;
  logic receiver_up;
  logic sender_up;

  req_front #(
    .BANKS(BANKS)
  ) u_req_front (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data[78:0]),
    .req_ready(req_ready),
    .dsp_valid(dsp_valid),
    .dsp_op(dsp_op),
    .dsp_requester(dsp_requester),
    .dsp_owner(dsp_owner),
    .dsp_txn(dsp_txn),
    .dsp_addr(dsp_addr),
    .dsp_index(dsp_index),
    .verdict_leaving(verdict_leaving),
    .return_offered(return_offered),
    .return_waiting(return_waiting),
    .return_room_stay(return_room_stay),
    .return_room_leave(return_room_leave),
    .request_taken(request_taken),
    .tick(tick)
  );

  line_in #(
    .BANKS(BANKS)
  ) u_line_in (
    .clk(core_clk),
    .rst(core_rst),
    .lin_valid(lin_valid),
    .lin_hdr(lin_hdr[58:0]),
    .lin_data(lin_data),
    .lin_credit(lin_credit),
    .lin_tx_up(lin_tx_up),
    .lin_rx_up(lin_rx_up),
    .lx_valid(lx_valid),
    .lx_beat(lx_beat),
    .lx_kind(lx_kind),
    .lx_tag_entry(lx_tag_entry),
    .lx_tag_gen(lx_tag_gen),
    .lx_addr(lx_addr),
    .lx_data(lx_data),
    .lx_second(lx_second),
    .line_filtered(line_filtered),
    .line_releasing(line_releasing),
    .sender_up(sender_up)
  );

  // Bank tiles. Each tile's reset leaves the front end's reset through one
  // register stage placed in the tile.
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic tile_rst;

    always_ff @(posedge core_clk) begin
      tile_rst <= core_rst;
    end

    bank u_tile (
      .clk(core_clk),
      .rst(tile_rst),
      .scan_en(scan_en),
      .dsp_valid(dsp_valid[b]),
      .dsp_op(dsp_op),
      .dsp_requester(dsp_requester),
      .dsp_owner(dsp_owner),
      .dsp_txn(dsp_txn),
      .dsp_addr(dsp_addr),
      .dsp_index(dsp_index),
      .park_enable(park_enable),
      .park_all(park_all),
      .threshold(threshold),
      .timeout_ticks(timeout_ticks),
      .tick(tick),
      .lx_valid(lx_valid[b]),
      .lx_beat(lx_beat),
      .lx_kind(lx_kind),
      .lx_tag_entry(lx_tag_entry),
      .lx_tag_gen(lx_tag_gen),
      .lx_addr(lx_addr),
      .lx_data(lx_data),
    .lx_second(lx_second),
      .cp_take(cp_take[b]),
      .ret_ready(ret_ready[b]),
      .bv_valid(bv_valid[b]),
      .bv_code(bv_code[b]),
      .bv_requester(bv_requester[b]),
      .bv_txn(bv_txn[b]),
      .bv_addr(bv_addr[b]),
      .bv_tag_entry(bv_tag_entry[b]),
      .bv_tag_gen(bv_tag_gen[b]),
      .ret_valid(ret_valid[b]),
      .ret_requester(ret_requester[b]),
      .ret_txn(ret_txn[b]),
      .ret_addr(ret_addr[b]),
      .cp_valid(cp_valid[b]),
      .cp_first(cp_first[b]),
      .cp_hdr(cp_hdr[b]),
      .cp_data(cp_data[b]),
      .line_dropped(line_dropped[b])
    );

    assign cp_hdr_used[b] = cp_hdr[b][23:0];
  end

  verdict_merge #(
    .BANKS(BANKS)
  ) u_verdict_merge (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .bv_valid(bv_valid),
    .bv_code(bv_code),
    .bv_requester(bv_requester),
    .bv_txn(bv_txn),
    .bv_addr(bv_addr),
    .bv_tag_entry(bv_tag_entry),
    .bv_tag_gen(bv_tag_gen),
    .ret_valid(ret_valid),
    .ret_requester(ret_requester),
    .ret_txn(ret_txn),
    .ret_addr(ret_addr),
    .ret_ready(ret_ready),
    .return_room_stay(return_room_stay),
    .return_room_leave(return_room_leave),
    .verdict_leaving(verdict_leaving),
    .return_offered(return_offered),
    .return_waiting(return_waiting),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .vrd_ready(vrd_ready),
    .verdict_parked(verdict_parked),
    .verdict_forwarded(verdict_forwarded),
    .verdict_returned(verdict_returned)
  );

  // Header bits 63:24 of a response are zero.
  logic [23:0] rsp_hdr_used;

  assign rsp_hdr = {40'd0, rsp_hdr_used};

  rsp_collect #(
    .BANKS(BANKS)
  ) u_rsp_collect (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cp_valid(cp_valid),
    .cp_first(cp_first),
    .cp_hdr(cp_hdr_used),
    .cp_data(cp_data),
    .cp_take(cp_take),
    .line_releasing(line_releasing),
    .rsp_valid(rsp_valid),
    .rsp_hdr(rsp_hdr_used),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .rsp_tx_up(rsp_tx_up),
    .rsp_rx_up(rsp_rx_up),
    .copy_sent(copy_sent),
    .receiver_up(receiver_up)
  );

  ctrl_regs #(
    .BANKS(BANKS)
  ) u_ctrl_regs (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst(ctrl_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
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
    .request_taken(request_taken),
    .verdict_parked(verdict_parked),
    .verdict_forwarded(verdict_forwarded),
    .verdict_returned(verdict_returned),
    .copy_sent(copy_sent),
    .line_filtered(line_filtered),
    .line_dropped(line_dropped),
    .receiver_up(receiver_up),
    .sender_up(sender_up),
    .park_enable(park_enable),
    .park_all(park_all),
    .threshold(threshold),
    .timeout_ticks(timeout_ticks)
  );

endmodule
