module ring_master (
  input  logic       clk,
  input  logic       rst_ring_n,
  output logic       out_valid,
  output logic       out_sof,
  output logic [7:0] out_data,
  input  logic       in_valid,
  input  logic       in_sof,
  input  logic [7:0] in_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import amux_ref_pkg::*;

  bit powered = 0;        // the domain's reset has been released once
  stream_random random;

  localparam int LATENCY = 16;

  ring_frame pending[$];
  ring_frame flight[$];
  ring_frame current;
  int byte_index = 0;
  int gap_left = 0;
  int gap = 0;                  // idle cycles between frames
  longint cycle = 0;
  longint last_reset_cycle = -100;
  logic [9:0] history[64] = '{default: 10'd0};      // {valid, sof, data} taken by the node in each cycle

  bit auto_retry = 1;           // repeat frames refused busy
  bit refused_reset_ok = 0;     // status 0x02 is allowed now
  int done_count = 0;
  int refused_busy = 0;
  int refused_reset = 0;
  int lost_frames = 0;

  // a new seed of a seed list, while every reset is asserted
  function automatic void restart(int seed);
    random = new(seed, STREAM_RING);
    pending.delete();
    flight.delete();
    current = null;
    gap_left = 0;
    auto_retry = 1;
    refused_reset_ok = 0;
    done_count = 0;
    refused_busy = 0;
    refused_reset = 0;
    lost_frames = 0;
  endfunction

  function automatic void post(ring_frame f);
    pending.push_back(f);
  endfunction

  function automatic int busy();
    if (current != null) return pending.size() + flight.size() + 1;
    return pending.size() + flight.size();
  endfunction

  // Callers wait on the falling edge, so that their posts and reads never share a time step with
  // the frame logic on the rising edge, whatever order the simulator runs the two in.
  task automatic access(ring_frame f);
    post(f);
    while (!f.done) @(negedge clk);
  endtask

  task automatic flush();
    while (busy() != 0) @(negedge clk);
  endtask

  // the whole frame is back: judge it
  function automatic void finish(ring_frame f, bit near_reset);
    if (sb.verbose)
      sb.note($sformatf("ring frame %02x %02x %04x %08x length %0d sent at %0d: returned %0d bytes %02x %02x %02x %02x %02x %02x %02x %02x %02x",
                        f.bytes[0], f.bytes[1], f.address(), f.data(), f.length, f.sent_cycle,
                        f.returned_count, f.returned[0], f.returned[1], f.returned[2], f.returned[3],
                        f.returned[4], f.returned[5], f.returned[6], f.returned[7], f.returned[8]));
    if (f.returned_count < f.length) begin
      f.lost = 1;
      f.status = 8'hFF;
      lost_frames++;
      if (!near_reset) sb.fail($sformatf("ring: frame for %04x lost outside a ring reset", f.address()));
      f.done = 1;
      return;
    end
    f.status = f.returned[8];
    if (!f.is_access()) begin
      f.done = 1;
      return;
    end
    if (f.bytes[0] == 8'h01 || f.status != 8'h01) begin
      for (int k = 4; k < 8; k++)
        if (f.returned[k] != f.bytes[k])
          sb.fail($sformatf("ring: data bytes of a %s frame for %04x changed (status %02x)",
                            f.bytes[0] == 8'h01 ? "write" : "refused", f.address(), f.status));
    end
    case (f.status)
      8'h01: begin
        done_count++;
        f.rdata = {f.returned[4], f.returned[5], f.returned[6], f.returned[7]};
        if (f.bytes[0] == 8'h01 && f.address() < 16'hF000) sb.reg_written(f.address(), f.data());
        f.done = 1;
      end
      8'h02: begin
        refused_reset++;
        if (!refused_reset_ok && !near_reset)
          sb.fail($sformatf("ring: access to %04x refused with 0x02 outside a reset", f.address()));
        if (f.address() >= 16'hF000) sb.fail("ring: ring-domain access refused with 0x02");
        f.done = 1;
      end
      8'h03: begin
        refused_busy++;
        if (f.address() >= 16'hF000) sb.fail("ring: ring-domain access refused with 0x03");
        if (auto_retry && f.retries < 50) begin
          f.retries++;
          f.returned_count = 0;
          pending.push_front(f);
        end else begin
          f.done = 1;
        end
      end
      default: begin
        if (!near_reset) sb.fail($sformatf("ring: frame for %04x returned status %02x", f.address(),
                                           f.status));
        f.done = 1;
      end
    endcase
  endfunction

  initial begin
    out_valid = 1'b0;
    out_sof = 1'b0;
    out_data = 8'h00;
  end

  always @(posedge clk) begin
    logic [9:0] sent;
    logic [9:0] got;
    bit modifiable;
    bit near_reset;
    cycle++;
    if (!rst_ring_n) last_reset_cycle = cycle;
    history[cycle % 64] = {out_valid, out_sof, out_data};
    got = {in_valid, in_sof, in_data};
    // Registers meet the power-up reset only at their first clock edge, so the port is
    // judged from the first release on.
    if (rst_ring_n) powered = 1;
    if (powered) begin
      if (!rst_ring_n && in_valid) sb.fail("ring_out_valid is 1 during rst_ring_n");
    end

    // PASS-THROUGH CHECK
    if (cycle > LATENCY + 1) begin
      sent = history[(cycle - LATENCY) % 64];
      near_reset = (cycle - LATENCY) <= last_reset_cycle + 3 || cycle <= last_reset_cycle + 1;
      modifiable = 0;
      if (flight.size() > 0) begin
        ring_frame f;
        longint k;
        f = flight[0];
        k = cycle - LATENCY - f.sent_cycle;
        if (k >= 0 && k < f.length) begin
          f.returned[k] = got[7:0];
          if (got[9] && got[8] == (k == 0)) f.returned_count++;
          if (f.is_decided() && (k == 8 || (k >= 4 && k <= 7 && f.bytes[0] == 8'h02)))
            modifiable = 1;
          if (k == f.length - 1) begin
            void'(flight.pop_front());
            finish(f, near_reset || (f.sent_cycle <= last_reset_cycle + 3));
          end
        end
      end
      if (near_reset) begin
        if (got[9] && (got[8] != sent[8] || (!modifiable && got[7:0] != sent[7:0])))
          sb.fail("ring: byte near a ring reset left changed");
      end else if (got[9] != sent[9] || (sent[9] && got[8] != sent[8]) ||
                   (sent[9] && !modifiable && got[7:0] != sent[7:0])) begin
        sb.fail($sformatf("ring: ring_out %03x, expected %03x from 16 cycles before", got, sent));
      end
    end

    // SEND
    if (current == null) begin
      if (gap_left == 0 && pending.size() > 0) begin
        current = pending.pop_front();
        byte_index = 0;
      end
    end
    if (current != null) begin
      out_valid <= 1'b1;
      out_sof <= (byte_index == 0);
      out_data <= current.bytes[byte_index];
      if (byte_index == 0) current.sent_cycle = cycle + 1;
      byte_index++;
      if (byte_index == current.length) begin
        flight.push_back(current);
        current = null;
        gap_left = gap;
      end
    end else begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_data <= 8'(random.word());
      if (gap_left > 0) gap_left--;
    end
  end

endmodule
