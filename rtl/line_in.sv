// Line input. Every beat is taken at the lin pin register and sent to its
// bank in the next cycle, so the link is credited one lin_credit pulse per
// beat. Four initial credits are granted as pulses each time both ends of the
// link come up, and beats are ignored while the sender is down. Lines that
// no bank can match (reserved kind, or a snoop tag of another bank) are
// dropped here. lx_second tells every bank, in the LX cycle of a beat 0,
// whether beat 1 was taken at the next edge; a line whose beat 1 was not
// taken (lin_tx_up low, or no beat) is cut and releases nothing.
module line_in
  import oarlock_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic rst,

  // line port
  input  logic lin_valid,
  input  logic [58:0] lin_hdr,
  input  logic [BEAT_W-1:0] lin_data,
  output logic lin_credit,
  input  logic lin_tx_up,
  output logic lin_rx_up,

  // distribution to banks
  output logic [BANKS-1:0] lx_valid,
  output logic lx_beat,
  output logic [1:0] lx_kind,
  output logic [ENTRY_W-1:0] lx_tag_entry,
  output logic lx_tag_gen,
  output logic [ADDR_W-1:0] lx_addr,
  output logic [BEAT_W-1:0] lx_data,
  output logic lx_second,

  output logic line_filtered,
  output logic line_releasing,
  output logic sender_up
);

  // pin register
  logic pin_valid;
  logic [58:0] pin_hdr;

  always_ff @(posedge clk) begin
    pin_valid <= lin_valid;
    pin_hdr <= lin_hdr;
    lx_data <= lin_data;
    sender_up <= lin_tx_up;
  end

  // header fields
  logic [3:0] tag_bank;
  logic [3:0] address_bank;
  logic taken;
  logic deliver;

  assign lx_beat = pin_hdr[LIN_BEAT_BIT];
  assign lx_kind = pin_hdr[LIN_KIND_LSB +: 2];
  assign lx_tag_entry = pin_hdr[LIN_TAG_ENTRY_LSB +: ENTRY_W];
  assign lx_tag_gen = pin_hdr[LIN_TAG_GEN_BIT];
  assign lx_addr = pin_hdr[LIN_ADDR_LSB +: ADDR_W];
  assign tag_bank = pin_hdr[LIN_TAG_BANK_LSB +: 4];
  assign address_bank = 4'(lx_addr[7:0] % 8'(BANKS));

  assign taken = pin_valid & sender_up & lin_rx_up;
  assign deliver = (lx_kind == LINE_WRITEBACK)
                 | ((lx_kind != 2'd3) & (tag_bank == address_bank));
  assign lx_second = taken & lx_beat;
  assign line_filtered = taken & ~deliver & ~lx_beat;
  assign line_releasing = taken & deliver & ~lx_beat
                        & ((lx_kind == LINE_WRITEBACK) | (lx_kind == LINE_SNOOP_DATA));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lx_valid[b] = taken & deliver & (address_bank == 4'(b));
    end
  end

  // link state
  logic link_up;
  logic link_up_before;

  assign link_up = lin_rx_up & sender_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      lin_rx_up <= 1'b0;
      link_up_before <= 1'b0;
    end else begin
      lin_rx_up <= 1'b1;
      link_up_before <= link_up;
    end
  end

  // Credits owed to the sender. The sender never holds more than
  // LINE_CREDITS, so the owed count stays within 3 bits.
  logic [2:0] owed;
  logic [2:0] owed_total;

  assign owed_total = owed
                    + ((link_up & ~link_up_before) ? 3'(LINE_CREDITS) : 3'd0)
                    + 3'(taken);

  always_ff @(posedge clk) begin
    if (rst | ~link_up) begin
      owed <= 3'd0;
      lin_credit <= 1'b0;
    end else begin
      owed <= owed_total - 3'(owed_total != 3'd0);
      lin_credit <= owed_total != 3'd0;
    end
  end

endmodule
