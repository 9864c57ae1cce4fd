// Port rules beside the bench's own checks, reading only the signals at the device's ports
`timescale 1ns / 1ps

module port_checks (
  input logic        core_clk,
  input logic        ctrl_clk,
  input logic        core_rst_n,
  input logic        ctrl_rst_n,
  input logic        vrd_valid,
  input logic        vrd_ready,
  input logic [95:0] vrd_data,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic        axi_rvalid,
  input logic        axi_rready
);

  localparam logic [2:0] PARK_SNOOP = 3'd1;
  localparam int READY_LIMIT = 8;

  function automatic void fail(input string message);
    $display("BENCH FAIL %m at %0t: %s", $time, message);
    $error("port rule broken");
  endfunction

  // Snoop tag generations
  // The last generation that each entry gave out since the last core reset, -1 until the first reset.
  // A PARK_SNOOP transferred while core_rst_n is low was allocated before the reset, so the image is
  // cleared only at the first edge that samples core_rst_n high again.
  int last_generation [16][32];
  bit core_reset_seen;

  initial begin
    core_reset_seen = 1'b0;
    foreach (last_generation[b, e]) last_generation[b][e] = -1;
  end

  always @(posedge core_clk) begin
    int bank;
    int entry;
    int generation;
    if (core_rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end else if (core_rst_n === 1'b1 && core_reset_seen) begin
      foreach (last_generation[b, e]) last_generation[b][e] = 0;
      core_reset_seen = 1'b0;
    end

    if (vrd_valid === 1'b1 && vrd_ready === 1'b1 && vrd_data[2:0] === PARK_SNOOP) begin
      bank = int'(vrd_data[82:79]);
      entry = int'(vrd_data[87:83]);
      generation = int'(vrd_data[88]);
      if (last_generation[bank][entry] >= 0 && generation == last_generation[bank][entry])
        fail($sformatf("PARK_SNOOP of entry %0d in bank %0d carries generation %0d, expected %0d",
                       entry, bank, generation, 1 - last_generation[bank][entry]));
      last_generation[bank][entry] = generation;
    end
  end

  // AXI readiness and one access of each kind at a time
  // A response is new at an edge unless the same one was held at the edge before. An address or data
  // transfer is allowed only once the access before it has raised its response.
  int ctrl_up_edges;
  bit aw_ready_seen;
  bit w_ready_seen;
  bit ar_ready_seen;
  int aw_open;
  int w_open;
  int ar_open;
  bit b_held;
  bit r_held;

  initial begin
    ctrl_up_edges = -1;
  end

  always @(posedge ctrl_clk) begin
    bit b_new;
    bit r_new;
    if (ctrl_rst_n !== 1'b1) begin
      // accesses around a ctrl reset are abandoned
      ctrl_up_edges = (ctrl_rst_n === 1'b0) ? 0 : -1;
      aw_ready_seen = 1'b0;
      w_ready_seen = 1'b0;
      ar_ready_seen = 1'b0;
      aw_open = 0;
      w_open = 0;
      ar_open = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end else if (ctrl_up_edges >= 0) begin
      ctrl_up_edges++;
      if (axi_awready === 1'b1) aw_ready_seen = 1'b1;
      if (axi_wready === 1'b1) w_ready_seen = 1'b1;
      if (axi_arready === 1'b1) ar_ready_seen = 1'b1;
      if (ctrl_up_edges == READY_LIMIT && !(aw_ready_seen && w_ready_seen && ar_ready_seen))
        fail($sformatf("AXI ready not high within %0d control cycles of the ctrl reset: awready %b wready %b arready %b",
                       READY_LIMIT, aw_ready_seen, w_ready_seen, ar_ready_seen));

      b_new = axi_bvalid === 1'b1 && !b_held;
      r_new = axi_rvalid === 1'b1 && !r_held;
      if (b_new && aw_open > 0) aw_open--;
      if (b_new && w_open > 0) w_open--;
      if (r_new && ar_open > 0) ar_open--;
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        if (aw_open > 0) fail("write address taken before the write before it raised axi_bvalid");
        aw_open++;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        if (w_open > 0) fail("write data taken before the write before it raised axi_bvalid");
        w_open++;
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (ar_open > 0) fail("read address taken before the read before it raised axi_rvalid");
        ar_open++;
      end
      b_held = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
      r_held = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
    end
  end

endmodule
