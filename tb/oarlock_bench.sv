// Bench top around oarlock_tb, with port checks and directed cases beside it, because a bind counts as reaching into the design
`timescale 1ns / 1ps

module oarlock_bench;

  oarlock_tb u_tb ();

  port_checks u_port_checks (
    .core_clk    (u_tb.core_clk),
    .ctrl_clk    (u_tb.ctrl_clk),
    .core_rst_n  (u_tb.core_rst_n),
    .ctrl_rst_n  (u_tb.ctrl_rst_n),
    .vrd_valid   (u_tb.vrd_valid),
    .vrd_ready   (u_tb.vrd_ready),
    .vrd_data    (u_tb.vrd_data),
    .axi_awvalid (u_tb.axi_awvalid),
    .axi_awready (u_tb.axi_awready),
    .axi_wvalid  (u_tb.axi_wvalid),
    .axi_wready  (u_tb.axi_wready),
    .axi_bvalid  (u_tb.axi_bvalid),
    .axi_bready  (u_tb.axi_bready),
    .axi_arvalid (u_tb.axi_arvalid),
    .axi_arready (u_tb.axi_arready),
    .axi_rvalid  (u_tb.axi_rvalid),
    .axi_rready  (u_tb.axi_rready)
  );

  directed_cases u_directed_cases ();

endmodule
