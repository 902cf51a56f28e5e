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

    // written before read, no reset
    always_ff @(posedge gated_clk) begin
      value <= write_data[31 - 8 * (b % 4) -: 8];
    end

    assign storage[32 * (b / 4) + 31 - 8 * (b % 4) -: 8] = value;
  end

  // READ PORT
  // A byte still in the write register is read from there, so a minicell can be sent in
  // the cycle after its last bytes were parsed.
  logic [3:0]  row;
  logic [31:0] stored;
  logic [3:0]  pending;
  logic [31:0] current;

  assign row     = (read_index < 4'd12) ? read_index : 4'd0;
  assign stored  = storage[32 * row +: 32];
  assign pending = write_enable[4 * row +: 4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      current[31 - 8 * lane -: 8] = pending[lane] ? write_data[31 - 8 * lane -: 8]
                                                  : stored[31 - 8 * lane -: 8];
    end
  end

  assign read_data = (read_index < 4'd12) ? current : 32'd0;

endmodule
