module pkt_source (
  input  logic        clk,
  input  logic        rst_pkt_n,
  input  logic        rst_core_n,
  input  logic        ready,
  output logic        valid,
  output logic [15:0] data,
  output logic        sop,
  output logic        eop,
  output logic        odd
);
  timeunit 1ns;
  timeprecision 1ps;
  import amux_ref_pkg::*;

  bit powered = 0;        // the domain's reset has been released once
  stream_random random;

  packet_item current;
  int beat = 0;
  int beats = 0;
  int wait_cycles = 0;
  bit cut = 0;
  longint cycle = 0;
  int core_reset_cycles = 0;
  bit pkt_reset_seen = 0;

  // phase of the packet on the port, for reset sweeps
  int present_beat = -1;

  // load on the port while measure is set
  bit measure = 0;
  longint stall_cycles = 0;
  longint idle_cycles = 0;

  function automatic bit busy();
    if (current != null) return 1;
    return 0;
  endfunction

  // a new seed of a seed list, while every reset is asserted
  function automatic void restart(int seed);
    random = new(seed, STREAM_PKT_SOURCE);
    current = null;
    beat = 0;
    cut = 0;
    wait_cycles = 0;
    pkt_reset_seen = 0;
    measure = 0;
    stall_cycles = 0;
    idle_cycles = 0;
  endfunction

  function automatic int beat_count(packet_item p);
    if (p.cut_at > 0) return p.cut_at;
    return (p.data.size() + 1) / 2;
  endfunction

  initial begin
    valid = 1'b0;
    data = 16'h0000;
    sop = 1'b0;
    eop = 1'b0;
    odd = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;

    // PORT CHECKS
    if (!rst_core_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    // Registers meet the power-up reset only at their first clock edge, so the port is
    // judged from the first release on.
    if (rst_pkt_n && rst_core_n) powered = 1;
    if (powered) begin
      if (!rst_pkt_n && ready) sb.fail("pkt_in_ready is 1 during rst_pkt_n");
      if (core_reset_cycles > 8 && ready) sb.fail("pkt_in_ready is 1 during rst_core_n");
    end

    if (measure) begin
      if (valid && !ready) stall_cycles++;
      if (!valid) idle_cycles++;
    end

    // TRANSFER
    if (valid && ready) begin
      if (beat == 0) begin
        octets_t whole;
        whole.delete();
        current.t_first = $realtime;
        for (int i = 0; i < 2 * beats && i < current.data.size(); i++) whole.push_back(current.data[i]);
        if (!current.stray) sb.packet_started(current, whole);
      end
      sb.packet_bytes_taken((2 * beat + 1 < current.data.size()) ? 2 : 1);
      if (beat == beats - 1) begin
        current.t_done = $realtime;
        current = null;
      end else begin
        beat++;
      end
    end

    // NEIGHBOR RESPONSE TO A RESET
    if (!rst_pkt_n || !rst_core_n) begin
      if (current != null) begin
        if (beat > 0 && !cut) begin
          cut = 1;
          sb.packet_cut(current);
        end
      end
      if (!rst_pkt_n && !pkt_reset_seen) begin
        pkt_reset_seen = 1;
        if (current != null) begin
          if (random.range(1, 0) == 1) begin
            current = null;
            cut = 0;
          end
        end
      end
    end else begin
      pkt_reset_seen = 0;
    end

    // NEXT BEAT
    if (current == null) begin
      current = sb.next_packet();
      beat = 0;
      cut = 0;
      if (current != null) begin
        beats = beat_count(current);
        wait_cycles = current.gap;
        current.serial = sb.packets_made++;
      end
    end
    if (current == null) begin
      valid <= 1'b0;
      sop <= 1'b0;
      eop <= 1'b0;
      odd <= 1'b0;
      data <= 16'(random.word());
      present_beat <= -1;
    end else if (wait_cycles > 0) begin
      wait_cycles--;
      valid <= 1'b0;
      sop <= 1'b0;
      eop <= 1'b0;
      odd <= 1'b0;
      present_beat <= -1;
    end else begin
      bit last;
      bit single;
      last = (beat == beats - 1) && current.cut_at == 0 && !current.stray;
      single = (2 * beat + 1 >= current.data.size());
      valid <= 1'b1;
      data <= {current.data[2 * beat], single ? 8'(random.word()) : current.data[2 * beat + 1]};
      sop <= (beat == 0) && !current.stray;
      eop <= last;
      odd <= last && single;
      present_beat <= beat;
    end
  end

endmodule
