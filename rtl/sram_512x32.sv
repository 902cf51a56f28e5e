// One 512x32 SRAM macro with its read data captured beside it.
module sram_512x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        p0_read_pending;
  logic        p1_read_pending;

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (macro_dout1)
  );

  // READ CAPTURE
  // The macro drives dout only after the falling edge, so a read is captured on the
  // rising edge that follows and the data is held until the next read of that port.
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en & ~p0_we;
    p1_read_pending <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_pending) begin
      p0_rdata <= macro_dout0;
    end
    if (p1_read_pending) begin
      p1_rdata <= macro_dout1;
    end
  end

endmodule
