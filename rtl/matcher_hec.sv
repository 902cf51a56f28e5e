// CRC-5 header check of a CPS packet header (generator x^5 + x^2 + 1).
module matcher_hec (
  input  logic [7:0] cid,
  input  logic [7:0] li_uui,      // {LI[5:0], UUI[4:3]}
  input  logic [2:0] uui_low,     // UUI[2:0]
  output logic [4:0] hec
);

  logic [18:0] message;
  logic [4:0]  remainder;
  logic        feedback;

  assign message = {cid, li_uui, uui_low};

  // Bit-serial division unrolled, most significant bit first, register starting at zero
  always_comb begin
    remainder = 5'd0;
    feedback  = 1'b0;
    for (int bit_index = 18; bit_index >= 0; bit_index--) begin
      feedback  = remainder[4] ^ message[bit_index];
      remainder = {remainder[3:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ 5'b00101;
      end
    end
  end

  assign hec = remainder;

endmodule
