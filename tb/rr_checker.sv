module rr_checker (
  input  logic        clk,
  input  logic        rst_pkt_n,
  input  logic        valid,
  input  logic        ready,
  input  logic [15:0] data,
  input  logic        sop,
  input  logic        eop,
  input  logic        odd
);
  timeunit 1ns;
  timeprecision 1ps;
  import amux_ref_pkg::*;

  // one packet the test expects, as the entries it must carry in order
  class rr_packet;
    int bundle = 0;
    int conn[$];
    octets_t entry[$];
  endclass

  rr_packet expected[$];                // in the order the test made them
  bit armed = 0;
  int last_grant = -1;
  int checked = 0;
  int failures = 0;

  octets_t bytes;
  bit open = 0;

  function automatic void fail(string message);
    failures++;
    sb.fail($sformatf("round-robin: %s", message));
  endfunction

  // EXPECTATIONS
  function automatic void expect_packet(int b);
    rr_packet p;
    p = new;
    p.bundle = b;
    expected.push_back(p);
  endfunction

  // adds an entry to the bundle's newest expected packet
  function automatic void expect_entry(int b, int c, octets_t m);
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].bundle == b) begin
        expected[i].conn.push_back(c);
        expected[i].entry.push_back(m);
        return;
      end
  endfunction

  function automatic int pending(int b);
    int n;
    n = 0;
    foreach (expected[i]) if (expected[i].bundle == b) n++;
    return n;
  endfunction

  // oldest expected packet of the bundle, taken off the list
  function automatic rr_packet take(int b);
    rr_packet p;
    foreach (expected[i])
      if (expected[i].bundle == b) begin
        p = expected[i];
        expected.delete(i);
        return p;
      end
    return null;
  endfunction

  // The first packet may be any expected one, because it can be granted before the test has
  // closed the others. Every later grant is the next bundle after the last one that still
  // has a packet.
  function automatic void arm();
    armed = 1;
    last_grant = -1;
    checked = 0;
    failures = 0;
  endfunction

  function automatic void finish(string label);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d expected packets never came", label, expected.size()));
    expected.delete();
    armed = 0;
    sb.note($sformatf("%s: %0d grants checked for order and entries", label, checked));
  endfunction

  // ONE PACKET
  function automatic void packet_done(octets_t p);
    int b;
    int wanted;
    int pos;
    int n;
    rr_packet e;
    if (p.size() < 32) begin
      fail($sformatf("packet of %0d bytes", p.size()));
      return;
    end
    b = sb.bundle_of_port({p[22], p[23]});
    if (b < 0 || b >= sb.bundles) begin
      fail($sformatf("packet for no bundle (port %04x)", {p[22], p[23]}));
      return;
    end

    // grant order
    wanted = -1;
    if (last_grant < 0) begin
      if (pending(b) > 0) wanted = b;
    end else begin
      for (int step = 1; step <= sb.bundles; step++)
        if (pending((last_grant + step) % sb.bundles) > 0) begin
          wanted = (last_grant + step) % sb.bundles;
          break;
        end
    end
    if (b != wanted) begin
      fail($sformatf("grant %0d is bundle %0d after bundle %0d, expected %0d", checked, b,
                     last_grant, wanted));
      if (pending(b) == 0) return;
    end
    last_grant = b;
    checked++;

    // entries
    e = take(b);
    pos = 32;
    n = 0;
    while (pos < p.size()) begin
      int length;
      octets_t m;
      if (pos + 4 > p.size()) begin
        fail($sformatf("bundle %0d: entry cut at byte %0d", b, pos));
        return;
      end
      length = minicell_length(p[pos + 2]);
      for (int i = 0; i < length && pos + 1 + i < p.size(); i++) m.push_back(p[pos + 1 + i]);
      if (n >= e.entry.size()) begin
        fail($sformatf("bundle %0d: packet %0d carries more than its %0d entries", b, checked,
                       e.entry.size()));
        return;
      end
      if (int'(p[pos]) != e.conn[n] || !same_octets(m, e.entry[n])) begin
        fail($sformatf("bundle %0d: entry %0d is conn %0d%s, expected conn %0d%s", b, n, p[pos],
                       hex_octets(m, 6), e.conn[n], hex_octets(e.entry[n], 6)));
        return;
      end
      n++;
      pos += 1 + length;
    end
    if (n != e.entry.size())
      fail($sformatf("bundle %0d: packet %0d carries %0d of its %0d entries", b, checked, n,
                     e.entry.size()));
  endfunction

  // PORT
  always @(posedge clk) begin
    if (!rst_pkt_n) open = 0;
    else if (valid && ready) begin
      if (sop) begin
        bytes.delete();
        open = 1;
      end
      if (open) begin
        bytes.push_back(data[15:8]);
        if (!(eop && odd)) bytes.push_back(data[7:0]);
        if (eop) begin
          open = 0;
          if (armed) packet_done(bytes);
        end
      end
    end
  end

endmodule
