// One assembly buffer of twelve words, written by byte through clock gates.
module extract_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [47:0] write_enable,   // byte 4w+m is lane m of word w
  input  logic [31:0] write_data,     // lane m of every word takes write_data lane m
  input  logic [3:0]  read_index,
  output logic [31:0] read_data
);

  logic [383:0] storage;

  // BYTES
  for (genvar b = 0; b < 48; b++) begin : g_byte
    logic       gated_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Storage is always written before it is read, so it has no reset.
    always_ff @(posedge gated_clk) begin
      value <= write_data[31 - 8 * (b % 4) -: 8];
    end

    assign storage[32 * (b / 4) + 31 - 8 * (b % 4) -: 8] = value;
  end

  // READ PORT
  assign read_data = (read_index < 4'd12) ? storage[32 * read_index +: 32] : 32'd0;

endmodule
