// Response collector. A copy's two beats are taken from its bank on
// consecutive edges and pass through the collector stage to the rsp pin
// register, and a copy starts only with two response credits in hand.
// Selects are registered a cycle ahead, except for a first copy that appears
// in the same cycle. That one has its own AND-OR, selected by the bank's
// offer, so only a final 2:1 choice waits for the OR of all banks.
module rsp_collect
  import oarlock_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // bank offers
  input  logic [BANKS-1:0] cp_valid,
  input  logic [BANKS-1:0] cp_first,
  input  logic [BANKS-1:0][23:0] cp_hdr,
  input  logic [BANKS-1:0][BEAT_W-1:0] cp_data,
  output logic [BANKS-1:0] cp_take,
  input  logic line_releasing,

  // response port
  output logic rsp_valid,
  output logic [23:0] rsp_hdr,
  output logic [BEAT_W-1:0] rsp_data,
  input  logic rsp_credit,
  output logic rsp_tx_up,
  input  logic rsp_rx_up,

  output logic copy_sent,
  output logic receiver_up
);

  localparam int BEAT_WORD_W = BEAT_W + 24;

  // pin inputs
  logic credit_seen;

  always_ff @(posedge clk) begin
    credit_seen <= rsp_credit;
    receiver_up <= rsp_rx_up;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_tx_up <= 1'b0;
    end else begin
      rsp_tx_up <= 1'b1;
    end
  end

  // registered selects
  logic [BANKS-1:0] pick_select;
  logic first_enable;
  logic continuing;

  // Lines that may release, by the edge of their first beat at the line
  // pin register: one now on the pin register, and one taken two edges
  // before it.
  logic line_arriving;
  logic line_arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_arriving <= 1'b0;
      line_arrived <= 1'b0;
    end else begin
      line_arriving <= line_releasing;
      line_arrived <= line_arriving;
    end
  end

  // A copy started at this edge would hold the collector when the first
  // copy of the older line arrives. With a second line two edges behind,
  // that delay can pass down the lines until one finds its bank's
  // first-copy register still busy, so such a start is skipped.
  logic skip_start;

  assign skip_start = line_arrived & line_releasing & ~continuing;

  // Take of this edge. A bank may withdraw a buffered offer for a cycle
  // while a line of its own arrives, so the registered pick is qualified
  // with the bank's current offer, a gate local to each bank. A skipped
  // start only clears the take and the collector's valid.
  logic [BANKS-1:0] first_offer;
  logic [BANKS-1:0] picked;
  logic [BANKS-1:0] picked_taken;
  logic use_first;
  logic taking;

  assign first_offer = cp_valid & cp_first;
  assign picked = pick_select & cp_valid;
  assign picked_taken = picked & {BANKS{~skip_start}};
  assign use_first = first_enable & (|first_offer);
  assign cp_take = use_first ? first_offer : picked_taken;
  assign taking = use_first | (|picked_taken);

  // beats as words
  logic [BANKS-1:0][BEAT_WORD_W-1:0] offer_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      offer_word[b] = {cp_hdr[b], cp_data[b]};
    end
  end

  // AND-OR trees
  logic [BEAT_WORD_W-1:0] picked_word;
  logic [BEAT_WORD_W-1:0] first_word;

  always_comb begin
    picked_word = '0;
    first_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (picked[b]) begin
        picked_word = picked_word | offer_word[b];
      end
      if (first_offer[b]) begin
        first_word = first_word | offer_word[b];
      end
    end
  end

  // collector stage
  logic collector_valid;
  logic [BEAT_WORD_W-1:0] collector_word;
  logic collector_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      collector_valid <= 1'b0;
    end else begin
      collector_valid <= taking;
    end
  end

  clock_gate u_collector_gate (
    .clk(clk),
    .enable(taking),
    .test_enable(scan_en),
    .gated_clk(collector_clk)
  );

  always_ff @(posedge collector_clk) begin
    collector_word <= use_first ? first_word : picked_word;
  end

  // Response credits, taken as each beat enters the collector. The floor
  // at zero only matters for a beat 1 taken just after rsp_rx_up fell.
  logic [3:0] credits;
  logic [3:0] credit_sum;
  logic [3:0] credits_next;

  assign credit_sum = credits + 4'(credit_seen);

  always_comb begin
    if (!receiver_up) begin
      credits_next = 4'd0;
    end else if (taking && credit_sum != 4'd0) begin
      credits_next = credit_sum - 4'd1;
    end else if (taking) begin
      credits_next = 4'd0;
    end else begin
      credits_next = credit_sum;
    end
  end

  // Next selects. A copy may start at the next edge unless one starts now,
  // and needs two credits after this edge, which is written out for both
  // cases so that the late take only selects.
  logic continue_next;
  logic start_next;

  assign continue_next = taking & ~continuing;
  assign start_next = receiver_up
                    & (taking ? (continuing & (credit_sum >= 4'd3)) : (credit_sum >= 4'd2));

  // The bank whose copy ends at this edge is left out of the round-robin,
  // because its next offer is not known yet. When no other bank waits it is
  // picked anyway, so a bank draining alone sends a beat every cycle. The
  // take at the next edge is qualified by its offer then. A bank whose copy
  // starts at this edge needs no such care, since no copy starts at the
  // next edge.
  logic [BANKS-1:0] finishing;
  logic [BANKS-1:0] waiting_first;
  logic [BANKS-1:0] waiting_buffered;
  logic [BANKS-1:0] candidates;
  logic [BANKS-1:0] upper_candidates;
  logic [BANKS-1:0] pick;
  logic [BANKS-1:0] upper;

  assign finishing = pick_select & {BANKS{continuing}};
  assign waiting_first = first_offer & ~finishing;
  assign waiting_buffered = cp_valid & ~cp_first & ~finishing;
  assign candidates = (|waiting_first) ? waiting_first : waiting_buffered;
  assign upper_candidates = candidates & upper;
  assign pick = (|upper_candidates) ? lowest(upper_candidates)
              : (|candidates) ? lowest(candidates)
              : finishing;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd0;
      continuing <= 1'b0;
      pick_select <= '0;
      first_enable <= 1'b0;
      upper <= '0;
    end else begin
      credits <= credits_next;
      continuing <= continue_next;
      first_enable <= start_next & ~(|waiting_first);
      if (continue_next) begin
        pick_select <= cp_take;
        upper <= above(cp_take);
      end else if (start_next) begin
        pick_select <= pick;
      end else begin
        pick_select <= '0;
      end
    end
  end

  // Beats already taken from a bank still go out when rsp_rx_up falls, at
  // most three edges after it is seen low, so that a copy is either sent or
  // visibly lost.
  logic pin_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= collector_valid;
    end
  end

  clock_gate u_pin_gate (
    .clk(clk),
    .enable(collector_valid),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    {rsp_hdr, rsp_data} <= collector_word;
  end

  assign copy_sent = rsp_valid & rsp_hdr[RSP_BEAT_BIT];

  function automatic logic [BANKS-1:0] lowest(input logic [BANKS-1:0] value);
    return value & (~value + BANKS'(1));
  endfunction

  function automatic logic [BANKS-1:0] above(input logic [BANKS-1:0] value);
    logic [BANKS-1:0] result;
    result[0] = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      result[b] = result[b - 1] | value[b - 1];
    end
    return result;
  endfunction

endmodule
