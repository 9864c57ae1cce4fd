// Bank: parks predicted read misses to its lines and releases them when the line comes back.
// Requests run RD (array read), CMP (filter, predictor and entry compares) and DEC (verdict, allocate
// and append) with no stall. Lines are registered at LX, compared there, and released from LM on
// through the first-copy path and the buffer.
module bank
  import oarlock_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // request from the dispatch register
  input  logic                   dsp_valid,
  input  logic [2:0]             dsp_op,
  input  logic [REQUESTER_W-1:0] dsp_requester,
  input  logic [REQUESTER_W-1:0] dsp_owner,
  input  logic [TXN_W-1:0]       dsp_txn,
  input  logic [ADDR_W-1:0]      dsp_addr,
  input  logic [INDEX_W-1:0]     dsp_index,

  // control
  input  logic                   park_enable,
  input  logic                   park_all,
  input  logic [1:0]             threshold,
  input  logic [7:0]             timeout_ticks,
  input  logic                   tick,

  // line from the line-in register
  input  logic                   lx_valid,
  input  logic                   lx_beat,
  input  logic [1:0]             lx_kind,
  input  logic [ENTRY_W-1:0]     lx_tag_entry,
  input  logic                   lx_tag_gen,
  input  logic [ADDR_W-1:0]      lx_addr,
  input  logic [BEAT_W-1:0]      lx_data,
  input  logic                   lx_second,

  // verdict
  output logic                   bv_valid,
  output logic [2:0]             bv_code,
  output logic [REQUESTER_W-1:0] bv_requester,
  output logic [TXN_W-1:0]       bv_txn,
  output logic [ADDR_W-1:0]      bv_addr,
  output logic [ENTRY_W-1:0]     bv_tag_entry,
  output logic                   bv_tag_gen,

  // RETURN verdict
  output logic                   ret_valid,
  output logic [REQUESTER_W-1:0] ret_requester,
  output logic [TXN_W-1:0]       ret_txn,
  output logic [ADDR_W-1:0]      ret_addr,
  input  logic                   ret_ready,

  // response beat
  output logic                   cp_valid,
  output logic                   cp_first,
  output logic [HDR_W-1:0]       cp_hdr,
  output logic [BEAT_W-1:0]      cp_data,
  input  logic                   cp_take,

  // line dropped (no match, or no free slot)
  output logic                   line_dropped
);

  // The entry compares take the request address from copies of the RD register, each serving a
  // group of entries, so that no single register drives all of them. The copies have names of their
  // own, so synthesis keeps them apart.
  localparam int COMPARE_GROUPS = 3;

  // RD register
  logic                   rd_valid;
  logic [2:0]             rd_op;
  logic [REQUESTER_W-1:0] rd_requester;
  logic [REQUESTER_W-1:0] rd_owner;
  logic [TXN_W-1:0]       rd_txn;
  logic [ADDR_W-1:0]      rd_addr;
  logic [ADDR_W-1:0]      rd_addr_group [COMPARE_GROUPS];
  logic [INDEX_W-1:0]     rd_index;
  logic                   rd_miss;

  // CMP register
  logic                   cmp_valid;
  logic [2:0]             cmp_op;
  logic [REQUESTER_W-1:0] cmp_requester;
  logic [TXN_W-1:0]       cmp_txn;
  logic [ADDR_W-1:0]      cmp_addr;

  // LX register
  logic                   line_valid;
  logic                   line_beat;
  logic [1:0]             line_kind;
  logic [ENTRY_W-1:0]     line_tag_entry;
  logic                   line_tag_gen;
  logic [ADDR_W-1:0]      line_addr;
  logic                   line_read;

  // control copies
  logic                   local_park_enable;
  logic                   local_park_all;
  logic [1:0]             local_threshold;
  logic [7:0]             local_timeout_ticks;

  // between units
  logic                   repeat_miss;
  logic                   predict;
  logic [2:0]             verdict_code;
  logic [ENTRY_W-1:0]     verdict_entry;
  logic                   verdict_gen;
  logic                   one_free;
  logic                   two_free;
  logic [WAITER_W-1:0]    first_row;
  logic [WAITER_W-1:0]    second_row;
  logic                   take_one;
  logic                   take_two;
  logic                   append_valid;
  logic [WAITER_W-1:0]    append_row;
  logic [WAITER_W-1:0]    append_next;
  logic                   line_slot_ok;
  logic                   line_release;
  logic                   line_drop;
  logic                   line_claimed;
  logic [WAITER_W-1:0]    line_head;
  logic [WAITER_W-1:0]    line_tail;
  logic                   drain_read;
  logic [WAITER_W-1:0]    drain_row;
  logic [WAITER_W-1:0]    drain_tail;
  logic                   drain_grant;
  logic                   release_read;
  logic [WAITER_W-1:0]    release_row;
  logic [WAITER_W-1:0]    release_tail;
  logic                   release_grant;
  logic                   done_release;
  logic                   done_drain;
  logic [REQUESTER_W-1:0] done_requester;
  logic [TXN_W-1:0]       done_txn;
  logic [WAITER_W-1:0]    done_next;
  logic                   done_last;
  logic                   buffer_write;
  logic [SLOT_W-1:0]      buffer_write_slot;
  logic                   buffer_read;
  logic [SLOT_W-1:0]      buffer_read_slot;
  logic                   buffer_read_beat;
  logic [BEAT_W-1:0]      buffer_data;

  // Control fields come from across the die, so the bank keeps its own copy a cycle later.
  always_ff @(posedge clk) begin
    local_park_enable <= park_enable;
    local_park_all <= park_all;
    local_threshold <= threshold;
    local_timeout_ticks <= timeout_ticks;
  end

  // request pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      cmp_valid <= 1'b0;
    end else begin
      rd_valid <= dsp_valid;
      cmp_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_op <= dsp_op;
    rd_requester <= dsp_requester;
    rd_owner <= dsp_owner;
    rd_txn <= dsp_txn;
    rd_addr <= dsp_addr;
    for (int g = 0; g < COMPARE_GROUPS; g++) begin
      rd_addr_group[g] <= dsp_addr;
    end
    rd_index <= dsp_index;
    cmp_op <= rd_op;
    cmp_requester <= rd_requester;
    cmp_txn <= rd_txn;
    cmp_addr <= rd_addr;
  end

  assign rd_miss = rd_valid && rd_op == OP_MISS;

  // filter and predictor
  miss_filter u_filter (
    .clk           (clk),
    .rst           (rst),
    .read_valid    (dsp_valid && dsp_op == OP_MISS),
    .read_index    (dsp_index),
    .check_valid   (rd_miss),
    .check_index   (rd_index),
    .check_address (rd_addr),
    .repeat_miss   (repeat_miss)
  );

  predictor u_predictor (
    .clk           (clk),
    .rst           (rst),
    .read_valid    (dsp_valid && dsp_op == OP_MISS),
    .read_index    (dsp_index),
    .check_valid   (rd_miss),
    .check_index   (rd_index),
    .check_address (rd_addr),
    .check_owner   (rd_owner),
    .train         (repeat_miss),
    .threshold     (local_threshold),
    .predict       (predict)
  );

  // LX register
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= lx_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_beat <= lx_beat;
    line_kind <= lx_kind;
    line_tag_entry <= lx_tag_entry;
    line_tag_gen <= lx_tag_gen;
    line_addr <= lx_addr;
  end

  // the line port reads the first waiter of whatever it matches
  assign line_read = line_valid && !line_beat && (line_kind == LINE_WRITEBACK || line_kind == LINE_SNOOP_DATA);

  match_table #(
    .COMPARE_GROUPS (COMPARE_GROUPS)
  ) u_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .park_enable     (local_park_enable),
    .park_all        (local_park_all),
    .timeout_ticks   (local_timeout_ticks),
    .tick            (tick),
    .read_address    (rd_addr),
    .read_address_group (rd_addr_group),
    .arrive_address     (lx_addr),
    .request_valid   (cmp_valid),
    .request_op      (cmp_op),
    .request_address (cmp_addr),
    .request_predict (predict),
    .verdict_code    (verdict_code),
    .verdict_entry   (verdict_entry),
    .verdict_gen     (verdict_gen),
    .one_free        (one_free),
    .two_free        (two_free),
    .first_row       (first_row),
    .second_row      (second_row),
    .take_one        (take_one),
    .take_two        (take_two),
    .append_valid    (append_valid),
    .append_row      (append_row),
    .append_next     (append_next),
    .line_valid      (line_valid),
    .line_beat       (line_beat),
    .line_kind       (line_kind),
    .line_tag_entry  (line_tag_entry),
    .line_tag_gen    (line_tag_gen),
    .line_address    (line_addr),
    .line_second     (lx_second),
    .line_slot_ok    (line_slot_ok),
    .line_release    (line_release),
    .line_drop       (line_drop),
    .line_head       (line_head),
    .line_tail       (line_tail),
    .drain_read      (drain_read),
    .drain_row       (drain_row),
    .drain_tail      (drain_tail),
    .drain_grant     (drain_grant),
    .done_drain      (done_drain),
    .done_requester  (done_requester),
    .done_txn        (done_txn),
    .done_next       (done_next),
    .done_last       (done_last),
    .ret_valid       (ret_valid),
    .ret_requester   (ret_requester),
    .ret_txn         (ret_txn),
    .ret_addr        (ret_addr),
    .ret_ready       (ret_ready)
  );

  waiter_queue u_waiters (
    .clk             (clk),
    .rst             (rst),
    .write_valid     (append_valid),
    .write_row       (append_row),
    .write_next      (append_next),
    .write_requester (cmp_requester),
    .write_txn       (cmp_txn),
    .one_free        (one_free),
    .two_free        (two_free),
    .first_row       (first_row),
    .second_row      (second_row),
    .take_one        (take_one),
    .take_two        (take_two),
    .line_read       (line_read),
    .line_row        (line_head),
    .line_tail       (line_tail),
    .line_consume    (line_claimed),
    .release_read    (release_read),
    .release_row     (release_row),
    .release_tail    (release_tail),
    .release_grant   (release_grant),
    .drain_read      (drain_read),
    .drain_row       (drain_row),
    .drain_tail      (drain_tail),
    .drain_grant     (drain_grant),
    .done_release    (done_release),
    .done_drain      (done_drain),
    .done_requester  (done_requester),
    .done_txn        (done_txn),
    .done_next       (done_next),
    .done_last       (done_last)
  );

  line_buffer u_buffer (
    .clk        (clk),
    .write      (buffer_write),
    .write_slot (buffer_write_slot),
    .write_beat (lx_beat),
    .write_data (lx_data),
    .read       (buffer_read),
    .read_slot  (buffer_read_slot),
    .read_beat  (buffer_read_beat),
    .read_data  (buffer_data)
  );

  release_engine u_release (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .arrive_valid      (lx_valid),
    .arrive_beat       (lx_beat),
    .arrive_kind       (lx_kind),
    .arrive_data       (lx_data),
    .line_valid        (line_valid),
    .line_beat         (line_beat),
    .line_kind         (line_kind),
    .line_slot_ok      (line_slot_ok),
    .line_release      (line_release),
    .line_head         (line_head),
    .line_tail         (line_tail),
    .line_claimed      (line_claimed),
    .buffer_write      (buffer_write),
    .buffer_write_slot (buffer_write_slot),
    .buffer_read       (buffer_read),
    .buffer_read_slot  (buffer_read_slot),
    .buffer_read_beat  (buffer_read_beat),
    .buffer_data       (buffer_data),
    .release_read      (release_read),
    .release_row       (release_row),
    .release_tail      (release_tail),
    .release_grant     (release_grant),
    .done_release      (done_release),
    .done_requester    (done_requester),
    .done_txn          (done_txn),
    .done_next         (done_next),
    .done_last         (done_last),
    .cp_valid          (cp_valid),
    .cp_first          (cp_first),
    .cp_hdr            (cp_hdr),
    .cp_data           (cp_data),
    .cp_take           (cp_take)
  );

  // verdict register
  always_ff @(posedge clk) begin
    if (rst) begin
      bv_valid <= 1'b0;
      line_dropped <= 1'b0;
    end else begin
      bv_valid <= cmp_valid;
      line_dropped <= line_drop;
    end
  end

  always_ff @(posedge clk) begin
    bv_code <= verdict_code;
    bv_requester <= cmp_requester;
    bv_txn <= cmp_txn;
    bv_addr <= cmp_addr;
    bv_tag_entry <= verdict_entry;
    bv_tag_gen <= verdict_gen;
  end

endmodule
