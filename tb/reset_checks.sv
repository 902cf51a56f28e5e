module reset_checks (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic       ring_out_valid,
  input  logic       ring_out_sof,
  input  logic [7:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import amux_ref_pkg::*;

  // The node leaves its reset two edges after rst_ring_n rises, and the first byte it takes
  // needs 16 more to reach the port, so the port is judged for 16 cycles after the release.
  localparam int RING_QUIET_CYCLES = 16;

  bit powered = 0;
  int quiet_left = 0;
  int checked_resets = 0;
  int bad_cycles = 0;

  // RING OUTPUT DURING AND AFTER RST_RING_N
  // The bench moves rst_ring_n on falling edges, so each sample waits 1 ps for an asynchronous
  // reset of the same edge to reach the outputs.
  always @(negedge clk_ring) begin
    #1ps;
    if (rst_ring_n) powered = 1;
    if (powered) begin
      if (!rst_ring_n) begin
        if (quiet_left == 0) checked_resets++;
        quiet_left = RING_QUIET_CYCLES;
      end
      if (quiet_left > 0) begin
        if (ring_out_valid || ring_out_sof || ring_out_data != 8'h00) begin
          bad_cycles++;
          if (bad_cycles <= 3)
            sb.fail($sformatf("ring_out %b %b %02x within %0d cycles of rst_ring_n", ring_out_valid,
                              ring_out_sof, ring_out_data, RING_QUIET_CYCLES));
        end
        if (rst_ring_n) quiet_left--;
      end
    end
  end

endmodule
