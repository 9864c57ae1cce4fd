// Verdict merge. The VRD stage takes the one bank verdict of the cycle, or
// in a cycle without one, a RETURN that a bank offers, granted one cycle
// ahead by round-robin while the reservation leaves room. VRD feeds an
// 8-entry FIFO whose output stage is the vrd pin register, and an empty FIFO
// is bypassed so that a verdict reaches the pin one edge after VRD.
module verdict_merge
  import oarlock_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // bank verdicts
  input  logic [BANKS-1:0] bv_valid,
  input  logic [BANKS-1:0][2:0] bv_code,
  input  logic [BANKS-1:0][REQUESTER_W-1:0] bv_requester,
  input  logic [BANKS-1:0][TXN_W-1:0] bv_txn,
  input  logic [BANKS-1:0][ADDR_W-1:0] bv_addr,
  input  logic [BANKS-1:0][ENTRY_W-1:0] bv_tag_entry,
  input  logic [BANKS-1:0] bv_tag_gen,

  // bank returns
  input  logic [BANKS-1:0] ret_valid,
  input  logic [BANKS-1:0][REQUESTER_W-1:0] ret_requester,
  input  logic [BANKS-1:0][TXN_W-1:0] ret_txn,
  input  logic [BANKS-1:0][ADDR_W-1:0] ret_addr,
  output logic [BANKS-1:0] ret_ready,

  // reservation
  input  logic return_room_stay,
  input  logic return_room_leave,
  output logic verdict_leaving,
  output logic return_offered,
  output logic return_waiting,

  // verdict port
  output logic vrd_valid,
  output logic [WORD_W-1:0] vrd_data,
  input  logic vrd_ready,

  output logic verdict_parked,
  output logic verdict_forwarded,
  output logic verdict_returned
);

  // Stored word, without the zero fields of the port: code [2:0],
  // requester [9:3], transaction [25:10], address [71:26], tag bank
  // [75:72], tag entry [80:76], tag generation [81].
  localparam int STORED_W = 82;
  localparam int SLOTS_STORED = VFIFO_DEPTH - 1;

  // request verdict of the cycle
  logic request_any;
  logic [2:0] request_code;
  logic [REQUESTER_W-1:0] request_requester;
  logic [TXN_W-1:0] request_txn;
  logic [ADDR_W-1:0] request_addr;
  logic [ENTRY_W-1:0] request_entry;
  logic request_gen;
  logic [3:0] request_bank;
  logic request_snoop;
  logic [STORED_W-1:0] request_word;

  assign request_any = |bv_valid;

  always_comb begin
    request_code = '0;
    request_requester = '0;
    request_txn = '0;
    request_addr = '0;
    request_entry = '0;
    request_gen = 1'b0;
    request_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bv_valid[b]) begin
        request_code = request_code | bv_code[b];
        request_requester = request_requester | bv_requester[b];
        request_txn = request_txn | bv_txn[b];
        request_addr = request_addr | bv_addr[b];
        request_entry = request_entry | bv_tag_entry[b];
        request_gen = request_gen | bv_tag_gen[b];
        request_bank = request_bank | 4'(b);
      end
    end
  end

  // snoop tag on PARK_SNOOP only
  assign request_snoop = request_code == VRD_PARK_SNOOP;

  assign request_word = {
    request_snoop & request_gen,
    request_entry & {ENTRY_W{request_snoop}},
    request_bank & {4{request_snoop}},
    request_addr,
    request_txn,
    request_requester,
    request_code
  };

  // granted return
  logic [BANKS-1:0] return_grant;
  logic return_any;
  logic [REQUESTER_W-1:0] return_requester;
  logic [TXN_W-1:0] return_txn;
  logic [ADDR_W-1:0] return_addr;
  logic [STORED_W-1:0] return_word;

  assign return_any = |return_grant;
  assign ret_ready = return_grant;

  always_comb begin
    return_requester = '0;
    return_txn = '0;
    return_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (return_grant[b]) begin
        return_requester = return_requester | ret_requester[b];
        return_txn = return_txn | ret_txn[b];
        return_addr = return_addr | ret_addr[b];
      end
    end
  end

  assign return_word = {10'd0, return_addr, return_txn, return_requester, VRD_RETURN};

  // verdict leaving the port
  logic leave;

  assign leave = vrd_valid & vrd_ready;
  assign verdict_leaving = leave;

  // Grant one cycle ahead. A bank granted now is skipped, because its
  // next RETURN is not offered yet.
  logic [BANKS-1:0] return_candidates;
  logic [BANKS-1:0] return_upper;
  logic [BANKS-1:0] return_pick;
  logic [BANKS-1:0] upper_candidates;
  logic return_granting;

  assign return_candidates = ret_valid & ~return_grant;
  assign upper_candidates = return_candidates & return_upper;
  assign return_pick = (|upper_candidates) ? lowest(upper_candidates) : lowest(return_candidates);
  assign return_waiting = (|ret_valid) & ~return_any;
  assign return_offered = |return_candidates;
  assign return_granting = return_offered & (leave ? return_room_leave : return_room_stay);

  always_ff @(posedge clk) begin
    if (rst) begin
      return_grant <= '0;
      return_upper <= '0;
    end else if (return_granting) begin
      return_grant <= return_pick;
      return_upper <= above(return_pick);
    end else begin
      return_grant <= '0;
    end
  end

  // VRD stage
  logic stage_valid;
  logic [STORED_W-1:0] stage_word;
  logic stage_load;
  logic stage_clk;

  assign stage_load = request_any | return_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= request_any ? request_word : return_word;
  end

  // verdict counts
  logic [2:0] stage_code;

  assign stage_code = stage_word[2:0];
  assign verdict_parked = stage_valid & ((stage_code == VRD_PARK) | (stage_code == VRD_PARK_SNOOP));
  assign verdict_forwarded = stage_valid & (stage_code == VRD_FORWARD);
  assign verdict_returned = stage_valid & (stage_code == VRD_RETURN);

  // FIFO control
  logic [2:0] stored;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic advance;
  logic pop;
  logic bypass;
  logic push;
  logic out_load;

  assign advance = ~vrd_valid | vrd_ready;
  assign pop = advance & (stored != 3'd0);
  assign bypass = advance & (stored == 3'd0) & stage_valid;
  assign push = stage_valid & ~bypass;
  assign out_load = pop | bypass;

  // stored count for both port outcomes
  logic [2:0] stored_hold;
  logic [2:0] stored_advance;

  assign stored_hold = stored + 3'(stage_valid);
  assign stored_advance = (stored == 3'd0 || stage_valid) ? stored : stored - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      vrd_valid <= 1'b0;
    end else begin
      stored <= advance ? stored_advance : stored_hold;
      if (push) begin
        write_pointer <= (write_pointer == 3'(SLOTS_STORED - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(SLOTS_STORED - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (advance) begin
        vrd_valid <= out_load;
      end
    end
  end

  // FIFO storage
  logic [STORED_W-1:0] store [SLOTS_STORED];
  logic [SLOTS_STORED-1:0] store_clk;

  for (genvar i = 0; i < SLOTS_STORED; i++) begin : g_store
    clock_gate u_store_gate (
      .clk(clk),
      .enable(push & (write_pointer == 3'(i))),
      .test_enable(scan_en),
      .gated_clk(store_clk[i])
    );

    logic [STORED_W-1:0] entry_word;

    always_ff @(posedge store_clk[i]) begin
      entry_word <= stage_word;
    end

    assign store[i] = entry_word;
  end

  // store read, by select so that the unused pointer value reads zero
  logic [STORED_W-1:0] store_word;

  always_comb begin
    store_word = '0;
    for (int i = 0; i < SLOTS_STORED; i++) begin
      if (read_pointer == 3'(i)) begin
        store_word = store[i];
      end
    end
  end

  // output stage
  logic [STORED_W-1:0] out_word;
  logic out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // The source depends on the stored count alone, to keep vrd_ready off
  // the data path.
  always_ff @(posedge out_clk) begin
    out_word <= (stored != 3'd0) ? store_word : stage_word;
  end

  // port word
  always_comb begin
    vrd_data = '0;
    vrd_data[VRD_CODE_LSB +: 3] = out_word[2:0];
    vrd_data[VRD_REQUESTER_LSB +: REQUESTER_W] = out_word[9:3];
    vrd_data[VRD_TXN_LSB +: TXN_W] = out_word[25:10];
    vrd_data[VRD_ADDR_LSB +: ADDR_W] = out_word[71:26];
    vrd_data[VRD_TAG_BANK_LSB +: 4] = out_word[75:72];
    vrd_data[VRD_TAG_ENTRY_LSB +: ENTRY_W] = out_word[80:76];
    vrd_data[VRD_TAG_GEN_BIT] = out_word[81];
  end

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
