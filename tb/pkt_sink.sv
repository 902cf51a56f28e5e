module pkt_sink (
  input  logic        clk,
  input  logic        rst_pkt_n,
  input  logic        valid,
  input  logic [15:0] data,
  input  logic        sop,
  input  logic        eop,
  input  logic        odd,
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

  octets_t bytes;
  bit open = 0;
  realtime t_sop = 0;
  longint cycle = 0;
  int beat = 0;

  logic held_valid = 0;
  logic [18:0] held_beat = 0;

  // phase of the packet on the port, for reset sweeps
  int present_beat = -1;

  initial ready = 1'b0;

  // bytes of the open packet still to come by its IPv4 total length, -1 before it is known
  function automatic int bytes_left();
    if (!open || bytes.size() < 4) return -1;
    return int'({bytes[2], bytes[3]}) - bytes.size();
  endfunction

  // a new seed of a seed list, while every reset is asserted
  function automatic void restart(int seed);
    random = new(seed, STREAM_PKT_SINK);
    mode = 0;
    ready_percent = 70;
    open = 0;
    bytes.delete();
    held_valid = 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // PORT CHECKS
    // Registers meet the power-up reset only at their first clock edge, so the port is
    // judged from the first release on.
    if (rst_pkt_n) powered = 1;
    if (powered) begin
      if (!rst_pkt_n && valid) sb.fail("pkt_out_valid is 1 during rst_pkt_n");
    end
    if (held_valid && rst_pkt_n) begin
      if (!valid) sb.fail("pkt_out_valid fell before the beat was taken");
      else if ({data, sop, eop, odd} != held_beat) sb.fail("pkt_out beat changed before it was taken");
    end

    // TRANSFER
    if (valid && ready && rst_pkt_n) begin
      if (sop) begin
        if (open) sb.fail($sformatf("pkt_out: sop after %0d bytes of an open packet", bytes.size()));
        bytes.delete();
        open = 1;
        beat = 0;
        t_sop = $realtime;
      end
      if (odd && !eop) sb.fail("pkt_out: odd on a beat without eop");
      if (!open) begin
        sb.fail("pkt_out: beat outside a packet");
      end else begin
        bytes.push_back(data[15:8]);
        if (!(eop && odd)) bytes.push_back(data[7:0]);
        beat++;
        if (eop) begin
          sb.packet_seen(bytes, t_sop, sb.reset_during("core", t_sop, $realtime, 1500.0));
          open = 0;
        end else if (bytes.size() > 544) begin
          sb.fail("pkt_out: packet longer than 544 bytes");
          open = 0;
        end
      end
    end
    if (!rst_pkt_n) open = 0;
    present_beat <= open ? beat : -1;

    held_valid = valid && !ready && rst_pkt_n;
    held_beat = {data, sop, eop, odd};

    // READY
    case (mode)
      0: ready <= 1'b1;
      1: ready <= (random.range(99, 0) < ready_percent);
      default: ready <= 1'b0;
    endcase
  end

endmodule
