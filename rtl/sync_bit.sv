// Two-flop synchronizer for single bits or Gray-coded vectors.
module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_meta;
  logic [WIDTH-1:0] stage_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_meta <= '0;
      stage_out  <= '0;
    end else begin
      stage_meta <= d;
      stage_out  <= stage_meta;
    end
  end

  assign q = stage_out;

endmodule
