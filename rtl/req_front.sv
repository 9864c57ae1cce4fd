// Request front end. The request pin register feeds a dispatch register
// that holds one valid per bank and a payload shared by all banks, with the
// bank chosen by the line address modulo BANKS. req_ready is registered and
// stays high only while the verdict FIFO can take the verdict of every
// request in the pipeline plus one more. The front end also owns the shared
// timeout tick.
module req_front
  import oarlock_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // request port
  input  logic req_valid,
  input  logic [78:0] req_data,
  output logic req_ready,

  // dispatch to banks
  output logic [BANKS-1:0] dsp_valid,
  output logic [2:0] dsp_op,
  output logic [REQUESTER_W-1:0] dsp_requester,
  output logic [REQUESTER_W-1:0] dsp_owner,
  output logic [TXN_W-1:0] dsp_txn,
  output logic [ADDR_W-1:0] dsp_addr,
  output logic [INDEX_W-1:0] dsp_index,

  // verdict reservation
  input  logic verdict_leaving,
  input  logic return_offered,
  input  logic return_waiting,
  output logic return_room_stay,
  output logic return_room_leave,

  output logic request_taken,
  output logic tick
);

  // pin register
  logic pin_valid;
  logic [78:0] pin_word;
  logic ready_seen;

  always_ff @(posedge clk) begin
    pin_valid <= req_valid;
    pin_word <= req_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= req_ready;
    end
  end

  logic in_valid;
  logic [ADDR_W-1:0] in_addr;
  logic [3:0] in_bank;

  assign in_valid = pin_valid & ready_seen;
  assign in_addr = pin_word[REQ_ADDR_LSB +: ADDR_W];
  assign in_bank = 4'(in_addr[7:0] % 8'(BANKS));
  assign request_taken = in_valid;

  // dispatch valids
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        dsp_valid[b] <= 1'b0;
      end else begin
        dsp_valid[b] <= in_valid & (in_bank == 4'(b));
      end
    end
  end

  // dispatch payload
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    dsp_op <= pin_word[REQ_OP_LSB +: 3];
    dsp_requester <= pin_word[REQ_REQUESTER_LSB +: REQUESTER_W];
    dsp_owner <= pin_word[REQ_OWNER_LSB +: REQUESTER_W];
    dsp_txn <= pin_word[REQ_TXN_LSB +: TXN_W];
    dsp_addr <= in_addr;
    dsp_index <= in_addr[15:8] ^ in_addr[7:0];
  end

  // requests in the bank pipeline
  logic read_valid;
  logic compare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid <= |dsp_valid;
      compare_valid <= read_valid;
    end
  end

  // Verdict slots held by requests past the pin register, the VRD stage,
  // the FIFO and a granted RETURN. The count moves by the request leaving
  // the pin register, a new grant and a verdict leaving the port.
  logic [3:0] slots_held;
  logic [3:0] held_stay;
  logic [3:0] held_leave;

  assign held_stay = slots_held + 4'(in_valid) + 4'(return_room_stay & return_offered);
  assign held_leave = slots_held + 4'(in_valid) + 4'(return_room_leave & return_offered) - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_held <= 4'd0;
    end else begin
      slots_held <= verdict_leaving ? held_leave : held_stay;
    end
  end

  // Slots held after this edge if no verdict leaves, counting a request at
  // the pin whenever req_ready is high because req_valid may not be used
  // here.
  logic [3:0] slots_after;

  assign slots_after = slots_held + 4'(in_valid) + 4'(req_ready);

  // Starved return. After 16 cycles of waiting, req_ready drops for one
  // cycle to open a VRD slot, and from then on one FIFO slot is kept for the
  // RETURN, so that requests cannot take the room before the slot arrives.
  logic [3:0] return_wait;
  logic return_priority;
  logic starve_drop;

  assign return_priority = return_wait == 4'd15;
  assign starve_drop = return_waiting & (return_wait == 4'd14);

  always_ff @(posedge clk) begin
    if (rst | ~return_waiting) begin
      return_wait <= 4'd0;
    end else if (!return_priority) begin
      return_wait <= return_wait + 4'd1;
    end
  end

  // Ready and return room, worked out for both outcomes of the verdict
  // port so that vrd_ready only selects between them.
  localparam logic [3:0] LIMIT_STAY = 4'(VFIFO_DEPTH);
  localparam logic [3:0] LIMIT_LEAVE = 4'(VFIFO_DEPTH + 1);

  logic [3:0] slots_kept;
  logic ready_stay;
  logic ready_leave;
  logic ready_next;

  assign slots_kept = slots_after + 4'(return_priority);
  assign ready_stay = (slots_kept < LIMIT_STAY) & ~starve_drop;
  assign ready_leave = (slots_kept < LIMIT_LEAVE) & ~starve_drop;

  // A RETURN may enter the VRD stage at the next edge only if no request
  // verdict arrives there, which is known from the CMP stage now.
  assign return_room_stay = ~compare_valid
                          & ((return_priority ? slots_after : slots_after + 4'(ready_stay)) < LIMIT_STAY);
  assign return_room_leave = ~compare_valid
                           & ((return_priority ? slots_after : slots_after + 4'(ready_leave)) < LIMIT_LEAVE);

  assign ready_next = verdict_leaving ? ready_leave : ready_stay;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // timeout tick
  logic [7:0] tick_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= 8'd0;
      tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 8'd1;
      tick <= tick_count == 8'd255;
    end
  end

endmodule
