// One side of the four-phase reset handshake between two clock domains.
module xing_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic far_req_in,
  input  logic far_ack_in,
  output logic req_out,
  output logic ack_out,
  output logic xrst,
  output logic far_held         // the far side is held in its crossing reset
);

  logic far_req_sync;
  logic far_ack_sync;

  // SYNCHRONIZERS
  sync_bit #(
    .WIDTH (1)
  ) u_far_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_req_in),
    .q     (far_req_sync)
  );

  sync_bit #(
    .WIDTH (1)
  ) u_far_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_ack_in),
    .q     (far_ack_sync)
  );

  // HANDSHAKE
  // The request is set by this side's own reset and held until the far side answers,
  // so a reset pulse of any length is seen by the far side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_out <= 1'b1;
      ack_out <= 1'b0;
      xrst    <= 1'b1;
    end else begin
      if (far_ack_sync) begin
        req_out <= 1'b0;
      end
      ack_out <= far_req_sync;
      xrst    <= req_out | ack_out | far_ack_sync;
    end
  end

  // FAR SIDE HELD
  // Either the far side has asked (it is in reset) or it has answered this
  // side's request (it is in its crossing reset). What this side sends across
  // may then be cleared without the far side acting on the change.
  assign far_held = ack_out | far_ack_sync;

endmodule
