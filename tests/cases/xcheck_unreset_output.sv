// Bad input for the reset check: the packet valid register has no reset, so it stays unknown.
module amux #(parameter int BUNDLES = 32) (
  input  logic        clk_core,
  input  logic        clk_cell,
  input  logic        clk_pkt,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_cell_n,
  input  logic        rst_pkt_n,
  input  logic        rst_ring_n,
  input  logic        cell_in_valid,
  output logic        cell_in_ready,
  input  logic [15:0] cell_in_data,
  input  logic        cell_in_soc,
  input  logic [5:0]  cell_in_conn,
  output logic        cell_out_valid,
  input  logic        cell_out_ready,
  output logic [15:0] cell_out_data,
  output logic        cell_out_soc,
  output logic [5:0]  cell_out_conn,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [15:0] pkt_out_data,
  output logic        pkt_out_sop,
  output logic        pkt_out_eop,
  output logic        pkt_out_odd,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [15:0] pkt_in_data,
  input  logic        pkt_in_sop,
  input  logic        pkt_in_eop,
  input  logic        pkt_in_odd,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic pkt_hold;

  always_ff @(posedge clk_cell or negedge rst_cell_n) begin
    if (!rst_cell_n) begin
      cell_in_ready  <= 1'b0;
      cell_out_valid <= 1'b0;
      cell_out_soc   <= 1'b0;
    end else begin
      cell_in_ready  <= 1'b1;
      cell_out_valid <= cell_in_valid;
      cell_out_soc   <= cell_in_valid & cell_in_soc;
    end
  end

  always_ff @(posedge clk_cell) begin
    cell_out_data <= cell_in_data;
    cell_out_conn <= cell_in_conn;
  end

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      pkt_out_sop  <= 1'b0;
      pkt_out_eop  <= 1'b0;
      pkt_out_odd  <= 1'b0;
      pkt_in_ready <= 1'b0;
    end else begin
      pkt_out_sop  <= pkt_in_valid & pkt_in_sop;
      pkt_out_eop  <= pkt_in_valid & pkt_in_eop;
      pkt_out_odd  <= pkt_in_valid & pkt_in_odd;
      pkt_in_ready <= 1'b1;
    end
  end

  // The fault: this register holds its power-up value while nothing is offered.
  always_ff @(posedge clk_pkt) begin
    pkt_hold      <= pkt_out_ready;
    pkt_out_data  <= pkt_in_data;
    if (pkt_in_valid) begin
      pkt_out_valid <= 1'b1;
    end else if (pkt_hold & pkt_out_valid) begin
      pkt_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_sof   <= ring_in_sof;
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_out_data <= ring_in_data;
  end

  assign scan_out = '0;

endmodule
