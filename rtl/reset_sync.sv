// Reset synchronizer, active-low pin in, active-high synchronous reset out
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // Both stages are plain flops, so assertion and release are each
  // synchronized and every flop of the domain resets synchronously.
  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
  end

  // scan bypass
  assign rst = test_mode ? ~rst_n : second;

endmodule
