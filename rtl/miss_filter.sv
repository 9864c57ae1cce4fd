// Miss filter: one entry per index remembers the last line that missed there and how often it repeated.
// The array is read for every miss; its update waits in a one-entry write buffer for a cycle without a
// read, and a newer update replaces it (same index: merged, because it was computed from the buffer).
module miss_filter
  import oarlock_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               read_valid,
  input  logic [INDEX_W-1:0] read_index,
  input  logic               check_valid,
  input  logic [INDEX_W-1:0] check_index,
  input  logic [ADDR_W-1:0]  check_address,
  output logic               repeat_miss
);

  localparam int FILTER_W = 32;
  localparam int TAG_W = 29;
  localparam int VALID_BIT = 31;
  localparam int COUNT_LSB = 29;

  logic                buffer_valid;
  logic [INDEX_W-1:0]  buffer_index;
  logic [FILTER_W-1:0] buffer_data;
  logic [FILTER_W-1:0] read_data;
  logic [FILTER_W-1:0] entry;
  logic [TAG_W-1:0]    tag;
  logic [1:0]          count;
  logic                hit;
  logic [FILTER_W-1:0] update;

  // array port
  sram_filter u_array (
    .clk        (clk),
    .enable     (read_valid || buffer_valid),
    .write      (!read_valid),
    .address    (read_valid ? read_index : buffer_index),
    .write_data (buffer_data),
    .read_data  (read_data)
  );

  // bypass and compare
  assign entry = (buffer_valid && buffer_index == check_index) ? buffer_data : read_data;
  assign tag = {check_address[36:16], check_address[7:0]};
  assign count = entry[COUNT_LSB +: 2];
  assign hit = entry[VALID_BIT] && entry[TAG_W-1:0] == tag;
  assign repeat_miss = check_valid && hit && count != 2'd0;

  // new entry
  always_comb begin
    update = {1'b1, 2'd0, tag};
    if (hit) begin
      update[COUNT_LSB +: 2] = (count == 2'd3) ? count : count + 2'd1;
    end
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (check_valid) begin
      buffer_valid <= 1'b1;
    end else if (!read_valid) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      buffer_index <= check_index;
      buffer_data <= update;
    end
  end

endmodule
