// CRC-5 remainder contributed by one byte of a CPS packet header.
module extract_hec #(
  parameter int POSITION = 0       // byte of the header: 0 CID, 1 LI and UUI, 2 UUI and HEC
) (
  input  logic [7:0] value,
  output logic [4:0] remainder
);

  // x^power mod (x^5 + x^2 + 1)
  function automatic logic [4:0] power_residue(input int power);
    logic [4:0] residue;
    residue = 5'b00001;
    for (int step = 0; step < power; step++) begin
      if (residue[4]) begin
        residue = {residue[3:0], 1'b0} ^ 5'b00101;
      end else begin
        residue = {residue[3:0], 1'b0};
      end
    end
    return residue;
  endfunction

  // The header is a 24-bit polynomial, so a correct HEC leaves a zero remainder and
  // the remainders of the three bytes add up by XOR.
  always_comb begin
    remainder = 5'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        remainder = remainder ^ power_residue(bit_index + 8 * (2 - POSITION));
      end
    end
  end

endmodule
