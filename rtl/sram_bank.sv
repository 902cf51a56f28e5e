// A store of one, two or four macros with one address space per port.
module sram_bank #(
  parameter int MACROS = 2,
  parameter int AW     = 9 + $clog2(MACROS)
) (
  input  logic          clk,
  input  logic          p0_en,
  input  logic          p0_we,
  input  logic [3:0]    p0_wmask,
  input  logic [AW-1:0] p0_addr,
  input  logic [31:0]   p0_wdata,
  output logic [31:0]   p0_rdata,
  input  logic          p1_en,
  input  logic [AW-1:0] p1_addr,
  output logic [31:0]   p1_rdata
);

  localparam int SW = (MACROS > 1) ? $clog2(MACROS) : 1;

  logic [31:0] ram_rdata0 [MACROS];
  logic [31:0] ram_rdata1 [MACROS];
  logic [SW-1:0] p0_select;
  logic [SW-1:0] p1_select;
  logic [SW-1:0] p0_select_d1;
  logic [SW-1:0] p1_select_d1;
  logic [SW-1:0] p0_select_d2;
  logic [SW-1:0] p1_select_d2;

  // MACRO SELECT
  if (MACROS > 1) begin : g_select
    assign p0_select = p0_addr[AW-1:9];
    assign p1_select = p1_addr[AW-1:9];
  end else begin : g_single
    assign p0_select = '0;
    assign p1_select = '0;
  end

  // The select follows the read data through the macro and its capture register.
  always_ff @(posedge clk) begin
    if (p0_en & ~p0_we) begin
      p0_select_d1 <= p0_select;
    end
    if (p1_en) begin
      p1_select_d1 <= p1_select;
    end
    p0_select_d2 <= p0_select_d1;
    p1_select_d2 <= p1_select_d1;
  end

  // MACROS
  for (genvar i = 0; i < MACROS; i++) begin : g_ram
    sram_512x32 u_ram (
      .clk      (clk),
      .p0_en    (p0_en & (p0_select == SW'(i))),
      .p0_we    (p0_we),
      .p0_wmask (p0_wmask),
      .p0_addr  (p0_addr[8:0]),
      .p0_wdata (p0_wdata),
      .p0_rdata (ram_rdata0[i]),
      .p1_en    (p1_en & (p1_select == SW'(i))),
      .p1_addr  (p1_addr[8:0]),
      .p1_rdata (ram_rdata1[i])
    );
  end

  // READ MUX
  assign p0_rdata = ram_rdata0[p0_select_d2];
  assign p1_rdata = ram_rdata1[p1_select_d2];

endmodule
