// Waiter queue: one linked list of waiter records per parked line, held in the two-port regfile.
// Every list ends in an allocated empty row, so an append writes the new record into that row with a
// fresh row as its next pointer, which is one regfile write. Free rows are a bitmap in flops, and up to
// four rows are taken from it ahead of time so that the request stage can append or start a list in
// the cycle it decides. The read port serves the line port first, then release, then the RETURN drain.
module waiter_queue
  import oarlock_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // appends
  input  logic                   write_valid,
  input  logic [WAITER_W-1:0]    write_row,
  input  logic [WAITER_W-1:0]    write_next,
  input  logic [REQUESTER_W-1:0] write_requester,
  input  logic [TXN_W-1:0]       write_txn,

  // rows for new records
  output logic                   one_free,
  output logic                   two_free,
  output logic [WAITER_W-1:0]    first_row,
  output logic [WAITER_W-1:0]    second_row,
  input  logic                   take_one,
  input  logic                   take_two,

  // reads
  input  logic                   line_read,
  input  logic [WAITER_W-1:0]    line_row,
  input  logic [WAITER_W-1:0]    line_tail,
  input  logic                   line_consume,
  input  logic                   release_read,
  input  logic [WAITER_W-1:0]    release_row,
  input  logic [WAITER_W-1:0]    release_tail,
  output logic                   release_grant,
  input  logic                   drain_read,
  input  logic [WAITER_W-1:0]    drain_row,
  input  logic [WAITER_W-1:0]    drain_tail,
  output logic                   drain_grant,

  // record read in the last cycle
  output logic                   done_release,
  output logic                   done_drain,
  output logic [REQUESTER_W-1:0] done_requester,
  output logic [TXN_W-1:0]       done_txn,
  output logic [WAITER_W-1:0]    done_next,
  output logic                   done_last
);

  localparam int GROUPS = WAITERS / 8;

  logic [63:0]          read_data;
  logic                 read_enable;
  logic [WAITER_W-1:0]  read_row;
  logic [WAITER_W-1:0]  read_tail;
  logic [WAITER_W-1:0]  done_row;
  logic [WAITER_W-1:0]  done_tail;
  logic                 consume;
  logic                 done_line;

  logic [WAITERS-1:0]   free_map;
  logic [GROUPS-1:0]    group_any;
  logic [2:0]           group_low [GROUPS];
  logic [2:0]           group_high [GROUPS];
  logic [WAITER_W-1:0]  low_row;
  logic [WAITER_W-1:0]  high_row;
  logic                 any_free;
  logic [1:0]           refill;

  logic [WAITER_W-1:0]  queue [ROW_QUEUE_DEPTH];
  logic [2:0]           queue_count;
  logic [WAITER_W-1:0]  extended [ROW_QUEUE_DEPTH + 2];
  logic [1:0]           taken;

  // regfile
  sram_waiter u_regfile (
    .clk           (clk),
    .write         (write_valid),
    .write_address (write_row),
    .write_data    ({{(64 - REC_W){1'b0}}, write_txn, write_requester, write_next}),
    .read          (read_enable),
    .read_address  (read_row),
    .read_data     (read_data)
  );

  // read arbitration
  assign release_grant = release_read && !line_read;
  assign drain_grant = drain_read && !line_read && !release_read;
  assign read_enable = line_read || release_read || drain_read;

  always_comb begin
    read_row = drain_row;
    read_tail = drain_tail;
    if (line_read) begin
      read_row = line_row;
      read_tail = line_tail;
    end else if (release_read) begin
      read_row = release_row;
      read_tail = release_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_line <= 1'b0;
      done_release <= 1'b0;
      done_drain <= 1'b0;
    end else begin
      done_line <= line_read;
      done_release <= release_grant;
      done_drain <= drain_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      done_row <= read_row;
      done_tail <= read_tail;
    end
  end

  // record fields
  assign done_next = read_data[REC_NEXT_LSB +: WAITER_W];
  assign done_requester = read_data[REC_REQUESTER_LSB +: REQUESTER_W];
  assign done_txn = read_data[REC_TXN_LSB +: TXN_W];
  assign done_last = done_next == done_tail;
  assign consume = done_release || done_drain || (done_line && line_consume);

  // lowest and highest free row, by groups of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = free_map[8 * g +: 8] != 8'd0;
      group_low[g] = 3'd0;
      group_high[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free_map[8 * g + b]) begin
          group_low[g] = 3'(b);
        end
      end
      for (int b = 0; b < 8; b++) begin
        if (free_map[8 * g + b]) begin
          group_high[g] = 3'(b);
        end
      end
    end
    low_row = '0;
    high_row = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        low_row = {4'(g), group_low[g]};
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_any[g]) begin
        high_row = {4'(g), group_high[g]};
      end
    end
  end

  assign any_free = group_any != '0;

  // rows taken into the queue this cycle
  always_comb begin
    refill = 2'd0;
    if (any_free && queue_count < 3'(ROW_QUEUE_DEPTH)) begin
      refill = 2'd1;
      if (low_row != high_row && queue_count < 3'(ROW_QUEUE_DEPTH - 1)) begin
        refill = 2'd2;
      end
    end
  end

  // free map
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int r = 0; r < WAITERS; r++) begin
        if (refill != 2'd0 && WAITER_W'(r) == low_row) begin
          free_map[r] <= 1'b0;
        end
        if (refill == 2'd2 && WAITER_W'(r) == high_row) begin
          free_map[r] <= 1'b0;
        end
        if (consume && WAITER_W'(r) == done_row) begin
          free_map[r] <= 1'b1;
        end
        if (consume && done_last && WAITER_W'(r) == done_tail) begin
          free_map[r] <= 1'b1;
        end
      end
    end
  end

  // row queue
  always_comb begin
    for (int i = 0; i < ROW_QUEUE_DEPTH + 2; i++) begin
      if (3'(i) < queue_count) begin
        extended[i] = queue[i % ROW_QUEUE_DEPTH];
      end else if (3'(i) == queue_count) begin
        extended[i] = low_row;
      end else begin
        extended[i] = high_row;
      end
    end
  end

  assign taken = take_two ? 2'd2 : take_one ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(refill) - 3'(taken);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_QUEUE_DEPTH; i++) begin
      queue[i] <= extended[i + 32'(taken)];
    end
  end

  assign one_free = queue_count >= 3'd1;
  assign two_free = queue_count >= 3'd2;
  assign first_row = queue[0];
  assign second_row = queue[1];

endmodule
