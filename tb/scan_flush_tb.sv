// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 32;
  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED_BITS = 64;

  // Ports of the block; functional inputs rest at 0 in shift mode
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic [95:0] req_data = '0;
  logic req_ready;
  logic vrd_valid;
  logic [95:0] vrd_data;
  logic vrd_ready = 1'b0;
  logic lin_valid = 1'b0;
  logic [63:0] lin_hdr = '0;
  logic [255:0] lin_data = '0;
  logic lin_credit;
  logic lin_tx_up = 1'b0;
  logic lin_rx_up;
  logic rsp_valid;
  logic [63:0] rsp_hdr;
  logic [255:0] rsp_data;
  logic rsp_credit = 1'b0;
  logic rsp_tx_up;
  logic rsp_rx_up = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  oarlock dut (.*);

  // Both clocks at the shift rate and in phase
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) ctrl_clk = ~ctrl_clk;

  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] seen[$];

  // Delay and inversion at which chain's output repeats its input, or -1
  function automatic int find_length(input int chain, input int longest, output bit inverted);
    int found = -1;
    for (int delay = 1; delay <= longest; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = sent.size() - COMPARED_BITS; t < sent.size(); t++) begin
          if (seen[t][chain] !== (sent[t - delay][chain] ^ polarity[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          if (found >= 0) return -2;
          found = delay;
          inverted = polarity[0];
        end
      end
    end
    return found;
  endfunction

  initial begin
    int longest;
    int scan_flops;
    int total;
    int failures;
    int length;
    bit inverted;

    if (!$value$plusargs("longest=%d", longest)) longest = 2000;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) scan_flops = -1;
    $display("scan flush: %0d chains, shifting %0d cycles", CHAINS, longest + COMPARED_BITS);

    // Shift: drive scan_in mid-cycle, sample scan_out just before the rising edge
    for (int cycle = 0; cycle < longest + COMPARED_BITS; cycle++) begin
      @(negedge core_clk);
      scan_in = $urandom();
      sent.push_back(scan_in);
      #(PERIOD_NS / 2 - 0.1);
      seen.push_back(scan_out);
    end

    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = find_length(chain, longest, inverted);
      if (length == -1) begin
        $error("chain %0d: scan_out[%0d] never repeats scan_in[%0d] within %0d cycles (last output %b)",
               chain, chain, chain, longest, seen[seen.size() - 1][chain]);
        failures++;
      end else if (length == -2) begin
        $error("chain %0d: the pattern matches more than one length", chain);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s", chain, length, inverted ? "inverting" : "not inverting");
        total += length;
      end
    end

    if (failures == 0 && scan_flops >= 0 && total != scan_flops) begin
      $error("the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
      failures++;
    end
    if (failures == 0) begin
      $display("scan flush: %0d flops in %0d chains", total, CHAINS);
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
