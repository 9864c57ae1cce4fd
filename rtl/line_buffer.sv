// Line buffer: 32 slots of two beats in one single-port RAM, where a line write wins the port
module line_buffer
  import oarlock_pkg::*;
(
  input  logic              clk,
  input  logic              write,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic              write_beat,
  input  logic [BEAT_W-1:0] write_data,
  input  logic              read,
  input  logic [SLOT_W-1:0] read_slot,
  input  logic              read_beat,
  output logic [BEAT_W-1:0] read_data
);

  sram_line u_array (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? {write_slot, write_beat} : {read_slot, read_beat}),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
