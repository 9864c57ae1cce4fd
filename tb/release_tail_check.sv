// Release context tail check, bound into every release engine
`timescale 1ns / 1ps

// A context's tail register loads at the edge that ends a cycle with line_release for its slot, and the
// registered candidate loads at that same edge. If the candidate picks that slot, the tail it takes must
// be the one being written (line_tail), never the register's old value. This is why a tail register that
// loads half a cycle early (its gate clocked on the other edge) shows nothing at the ports.
module release_tail_check (
  input logic        clk,
  input logic        line_release,
  input logic [4:0]  line_slot,
  input logic [6:0]  line_tail,
  input logic [31:0] choice_onehot,
  input logic [6:0]  choice_tail
);

  always @(posedge clk) begin
    if (line_release && choice_onehot[line_slot] && choice_tail != line_tail) begin
      $display("BENCH FAIL %m: the candidate took tail %0d of context %0d at the edge that writes tail %0d",
               choice_tail, line_slot, line_tail);
      $error("release context tail read at its own write");
    end
  end

endmodule

bind release_engine release_tail_check u_tail_check (
  .clk           (clk),
  .line_release  (line_release),
  .line_slot     (line_slot),
  .line_tail     (line_tail),
  .choice_onehot (choice_onehot),
  .choice_tail   (choice_tail)
);
