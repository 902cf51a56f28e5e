// Reset synchronizer with asynchronous assertion and two-stage release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_meta;
  logic stage_out;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_meta <= 1'b0;
      stage_out  <= 1'b0;
    end else begin
      stage_meta <= 1'b1;
      stage_out  <= stage_meta;
    end
  end

  // Scan shift and capture must not see the functional reset.
  assign rst_out_n = stage_out | scan_mode;

endmodule
