module cell_source (
  input  logic        clk,
  input  logic        rst_cell_n,
  input  logic        rst_core_n,
  input  logic        ready,
  output logic        valid,
  output logic [15:0] data,
  output logic        soc,
  output logic [5:0]  conn
);
  timeunit 1ns;
  timeprecision 1ps;
  import amux_ref_pkg::*;

  bit powered = 0;        // the domain's reset has been released once
  stream_random random;

  cell_item current;
  int beat = 0;
  int last_beat = 0;
  int wait_cycles = 0;
  bit cut = 0;              // a reset hit the cell being sent
  longint cycle = 0;
  int core_reset_cycles = 0;
  bit cell_reset_seen = 0;

  // phase of the cell on the port, for reset sweeps
  int present_beat = -1;

  // sustained-rate measurement
  bit measure = 0;
  int measured_cells = 0;
  longint first_soc_cycle = 0;
  longint last_soc_cycle = 0;
  longint ready_low_cycles = 0;

  // class handles are tested on their own: Verilator 5.046 folds a null test joined by && to
  // another compare with zero into a wrong result
  function automatic bit busy();
    if (current != null) return 1;
    return 0;
  endfunction

  // a new seed of a seed list, while every reset is asserted
  function automatic void restart(int seed);
    random = new(seed, STREAM_CELL_SOURCE);
    current = null;
    beat = 0;
    cut = 0;
    wait_cycles = 0;
    cell_reset_seen = 0;
    measure = 0;
    measured_cells = 0;
    ready_low_cycles = 0;
  endfunction

  function automatic logic [15:0] beat_word(cell_item c, int k);
    if (k == 0) return c.header[31:16];
    if (k == 1) return c.header[15:0];
    return {c.payload[2 * k - 4], c.payload[2 * k - 3]};
  endfunction

  initial begin
    valid = 1'b0;
    data = 16'h0000;
    soc = 1'b0;
    conn = 6'd0;
  end

  always @(posedge clk) begin
    cycle++;

    // PORT CHECKS
    if (!rst_core_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    // Registers meet the power-up reset only at their first clock edge, so the port is
    // judged from the first release on.
    if (rst_cell_n && rst_core_n) powered = 1;
    if (powered) begin
      if (!rst_cell_n && ready) sb.fail("cell_in_ready is 1 during rst_cell_n");
      if (core_reset_cycles > 8 && ready) sb.fail("cell_in_ready is 1 during rst_core_n");
    end
    if (current != null) begin
      if (beat > 0 && !cut && !current.stray && !ready && rst_cell_n && rst_core_n &&
          !sb.near_reset($realtime, 3000.0, 1, 1, 0, 0))
        sb.fail("cell_in_ready fell inside a cell");
    end
    if (measure) begin
      if (!ready) ready_low_cycles++;
    end

    // TRANSFER
    if (valid && ready) begin
      if (beat == 0) begin
        current.t_first = $realtime;
        if (measure) begin
          if (measured_cells == 0) first_soc_cycle = cycle;
          last_soc_cycle = cycle;
          measured_cells++;
        end
      end
      if (beat == last_beat) begin
        current.t_done = $realtime;
        if (!cut && !current.stray && current.cut_at == 0) sb.cell_accepted(current);
        current = null;
      end else begin
        beat++;
      end
    end

    // NEIGHBOR RESPONSE TO A RESET
    // On a cell-side reset the neighbor either drops the cell or keeps presenting its beat,
    // chosen at random, so both a fresh soc and stray beats meet the port after the reset.
    if (!rst_cell_n || !rst_core_n) begin
      if (current != null) begin
        if (beat > 0 || (valid && ready)) cut = 1;
      end
      if (!rst_cell_n && !cell_reset_seen) begin
        cell_reset_seen = 1;
        if (current != null) begin
          if (random.range(1, 0) == 1) begin
            current = null;
            cut = 0;
          end
        end
      end
    end else begin
      cell_reset_seen = 0;
    end

    // NEXT BEAT
    if (current == null) begin
      current = sb.next_cell();
      beat = 0;
      cut = 0;
      wait_cycles = 0;
      last_beat = 25;
      if (current != null) begin
        wait_cycles = current.gap;
        if (current.cut_at > 0) last_beat = current.cut_at - 1;
      end
    end
    if (current == null) begin
      valid <= 1'b0;
      soc <= 1'b0;
      data <= 16'(random.word());
      present_beat <= -1;
    end else if (wait_cycles > 0) begin
      wait_cycles--;
      valid <= 1'b0;
      soc <= 1'b0;
      present_beat <= -1;
    end else begin
      valid <= 1'b1;
      data <= beat_word(current, beat);
      soc <= (beat == 0) && !current.stray;
      conn <= (beat == 0) ? 6'(current.conn) : 6'(random.word());
      present_beat <= beat;
    end
  end

endmodule
