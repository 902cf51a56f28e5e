module cell_sink (
  input  logic        clk,
  input  logic        rst_cell_n,
  input  logic        rst_core_n,
  input  logic        valid,
  input  logic [15:0] data,
  input  logic        soc,
  input  logic [5:0]  conn,
  output logic        ready
);
  timeunit 1ns;
  timeprecision 1ps;
  import amux_ref_pkg::*;

  bit powered = 0;        // the domain's reset has been released once
  stream_random random;

  // ready policy: 0 always, 1 random at ready_percent, 2 held low
  int mode = 0;
  int ready_percent = 70;

  logic [15:0] beats[26] = '{default: 16'd0};
  int count = 0;
  int cell_conn = 0;
  realtime t_soc = 0;
  longint cycle = 0;
  int core_reset_cycles = 0;
  bit reset_in_cell = 0;    // a reset came while a cell was open

  logic held_valid = 0;
  logic [15:0] held_data = 0;
  logic held_soc = 0;
  logic [5:0] held_conn = 0;

  // sustained-rate measurement
  bit measure = 0;
  int measured_cells = 0;
  longint first_soc_cycle = 0;
  longint last_soc_cycle = 0;

  initial ready = 1'b0;

  // a new seed of a seed list, while every reset is asserted
  function automatic void restart(int seed);
    random = new(seed, STREAM_CELL_SINK);
    mode = 0;
    ready_percent = 70;
    count = 0;
    reset_in_cell = 0;
    held_valid = 0;
    measure = 0;
    measured_cells = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_core_n) core_reset_cycles++;
    else core_reset_cycles = 0;

    // PORT CHECKS
    // Registers meet the power-up reset only at their first clock edge, so the port is
    // judged from the first release on.
    if (rst_cell_n) powered = 1;
    if (powered) begin
      if (!rst_cell_n && valid) sb.fail("cell_out_valid is 1 during rst_cell_n");
    end
    if (held_valid && rst_cell_n) begin
      if (!valid) sb.fail("cell_out_valid fell before the beat was taken");
      else if (data != held_data || soc != held_soc || (soc && conn != held_conn))
        sb.fail("cell_out beat changed before it was taken");
    end

    // TRANSFER
    if (valid && ready && rst_cell_n) begin
      if (soc) begin
        if (count != 0 && !reset_in_cell)
          sb.fail($sformatf("cell_out: soc after %0d beats of a cell", count));
        count = 0;
        cell_conn = int'(conn);
        t_soc = $realtime;
        if (measure) begin
          if (measured_cells > 0 && cycle - last_soc_cycle > 26 && sb.verbose)
            sb.note($sformatf("cell_out: %0d cycles between cells", cycle - last_soc_cycle));
          if (measured_cells == 0) first_soc_cycle = cycle;
          last_soc_cycle = cycle;
          measured_cells++;
        end
      end
      if (!soc && count == 0) begin
        sb.fail("cell_out: beat without soc outside a cell");
      end else begin
        beats[count] = data;
        count++;
        if (count == 26) begin
          bit [7:0] payload[48];
          for (int k = 2; k < 26; k++) begin
            payload[2 * k - 4] = beats[k][15:8];
            payload[2 * k - 3] = beats[k][7:0];
          end
          sb.cell_seen(cell_conn, {beats[0], beats[1]}, payload, t_soc);
          count = 0;
        end
      end
    end
    if (!rst_cell_n) count = 0;
    if (count == 0) reset_in_cell = 0;
    else if (!rst_core_n || sb.near_reset($realtime, 3000.0, 1, 1, 0, 0)) reset_in_cell = 1;

    held_valid = valid && !ready && rst_cell_n;
    held_data = data;
    held_soc = soc;
    held_conn = conn;

    // READY
    case (mode)
      0: ready <= 1'b1;
      1: ready <= (random.range(99, 0) < ready_percent);
      default: ready <= 1'b0;
    endcase
  end

endmodule
