package amux_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [7:0] octets_t[$];

  localparam int CONNS      = 64;
  localparam int MAX_BUNDLES = 48;
  localparam int POOL_PAGES = 128;

  // REGISTER MAP
  localparam bit [15:0] REG_ID              = 16'h0000;
  localparam bit [15:0] REG_TICK_DIV        = 16'h0001;
  localparam bit [15:0] REG_CONN_CFG        = 16'h1000;
  localparam bit [15:0] REG_CELLS_IN        = 16'h1100;
  localparam bit [15:0] REG_CELLS_DROPPED   = 16'h1101;
  localparam bit [15:0] REG_STF_ERRORS      = 16'h1102;
  localparam bit [15:0] REG_SN_ERRORS       = 16'h1103;
  localparam bit [15:0] REG_OSF_ERRORS      = 16'h1104;
  localparam bit [15:0] REG_HDR_ERRORS      = 16'h1105;
  localparam bit [15:0] REG_MINICELLS_OUT   = 16'h1106;
  localparam bit [15:0] REG_BUNDLE_TIMEOUT  = 16'h2000;
  localparam bit [15:0] REG_CLOSE_SIZE      = 16'h2100;
  localparam bit [15:0] REG_CLOSE_TIMER     = 16'h2101;
  localparam bit [15:0] REG_CLOSE_POOL      = 16'h2102;
  localparam bit [15:0] REG_MUX_MC_DROPPED  = 16'h2103;
  localparam bit [15:0] REG_FREE_PAGES      = 16'h2104;
  localparam bit [15:0] REG_MIN_FREE_PAGES  = 16'h2105;
  localparam bit [15:0] REG_PAGE_WAITS      = 16'h2106;
  localparam bit [15:0] REG_BUNDLE_CFG      = 16'h2200;
  localparam bit [15:0] REG_TEMPLATE        = 16'h3000;
  localparam bit [15:0] REG_PACKETS_OUT     = 16'h3400;
  localparam bit [15:0] REG_MATCH_CFG       = 16'h4000;
  localparam bit [15:0] REG_PKT_DROPPED     = 16'h4100;
  localparam bit [15:0] REG_PORT_MISSES     = 16'h4101;
  localparam bit [15:0] REG_BAD_ENTRY       = 16'h4102;
  localparam bit [15:0] REG_MATCH_HDR_ERRORS = 16'h4103;
  localparam bit [15:0] REG_CUT_MINICELLS   = 16'h4104;
  localparam bit [15:0] REG_PACK_CFG        = 16'h5000;
  localparam bit [15:0] REG_CU_TIMEOUT      = 16'h5100;
  localparam bit [15:0] REG_ATM_HEADER      = 16'h5200;
  localparam bit [15:0] REG_CELLS_OUT       = 16'h5300;
  localparam bit [15:0] REG_CELLS_PADDED    = 16'h5301;
  localparam bit [15:0] REG_PACK_MC_DROPPED = 16'h5302;
  localparam bit [15:0] REG_RING_STATUS     = 16'hF000;

  localparam bit [31:0] ID_VALUE = 32'h414D_0001;

  // COUNTER INDICES
  localparam int CNT_CELLS_IN = 0;
  localparam int CNT_CELLS_DROPPED = 1;
  localparam int CNT_STF_ERRORS = 2;
  localparam int CNT_SN_ERRORS = 3;
  localparam int CNT_OSF_ERRORS = 4;
  localparam int CNT_HDR_ERRORS = 5;
  localparam int CNT_MINICELLS_OUT = 6;
  localparam int CNT_MUX_MC_DROPPED = 7;
  localparam int CNT_PACKETS_OUT = 8;
  localparam int CNT_PKT_DROPPED = 9;
  localparam int CNT_PORT_MISSES = 10;
  localparam int CNT_BAD_ENTRY = 11;
  localparam int CNT_MATCH_HDR_ERRORS = 12;
  localparam int CNT_CUT_MINICELLS = 13;
  localparam int CNT_CELLS_OUT = 14;
  localparam int CNT_CELLS_PADDED = 15;
  localparam int CNT_PACK_MC_DROPPED = 16;
  localparam int CNT_COUNT = 17;

  function automatic bit [15:0] counter_address(int index);
    case (index)
      CNT_CELLS_IN:         return REG_CELLS_IN;
      CNT_CELLS_DROPPED:    return REG_CELLS_DROPPED;
      CNT_STF_ERRORS:       return REG_STF_ERRORS;
      CNT_SN_ERRORS:        return REG_SN_ERRORS;
      CNT_OSF_ERRORS:       return REG_OSF_ERRORS;
      CNT_HDR_ERRORS:       return REG_HDR_ERRORS;
      CNT_MINICELLS_OUT:    return REG_MINICELLS_OUT;
      CNT_MUX_MC_DROPPED:   return REG_MUX_MC_DROPPED;
      CNT_PACKETS_OUT:      return REG_PACKETS_OUT;
      CNT_PKT_DROPPED:      return REG_PKT_DROPPED;
      CNT_PORT_MISSES:      return REG_PORT_MISSES;
      CNT_BAD_ENTRY:        return REG_BAD_ENTRY;
      CNT_MATCH_HDR_ERRORS: return REG_MATCH_HDR_ERRORS;
      CNT_CUT_MINICELLS:    return REG_CUT_MINICELLS;
      CNT_CELLS_OUT:        return REG_CELLS_OUT;
      CNT_CELLS_PADDED:     return REG_CELLS_PADDED;
      default:              return REG_PACK_MC_DROPPED;
    endcase
  endfunction

  function automatic string counter_name(int index);
    case (index)
      CNT_CELLS_IN:         return "CELLS_IN";
      CNT_CELLS_DROPPED:    return "CELLS_DROPPED";
      CNT_STF_ERRORS:       return "STF_ERRORS";
      CNT_SN_ERRORS:        return "SN_ERRORS";
      CNT_OSF_ERRORS:       return "OSF_ERRORS";
      CNT_HDR_ERRORS:       return "HDR_ERRORS";
      CNT_MINICELLS_OUT:    return "MINICELLS_OUT";
      CNT_MUX_MC_DROPPED:   return "MUX MC_DROPPED";
      CNT_PACKETS_OUT:      return "PACKETS_OUT";
      CNT_PKT_DROPPED:      return "PKT_DROPPED";
      CNT_PORT_MISSES:      return "PORT_MISSES";
      CNT_BAD_ENTRY:        return "BAD_ENTRY";
      CNT_MATCH_HDR_ERRORS: return "MATCHER HDR_ERRORS";
      CNT_CUT_MINICELLS:    return "CUT_MINICELLS";
      CNT_CELLS_OUT:        return "CELLS_OUT";
      CNT_CELLS_PADDED:     return "CELLS_PADDED";
      default:              return "PACKER MC_DROPPED";
    endcase
  endfunction

  // AAL2 FIELDS
  function automatic bit [4:0] hec5(bit [7:0] cid, bit [5:0] li, bit [4:0] uui);
    bit [18:0] message;
    bit [4:0] remainder;
    bit feedback;
    message = {cid, li, uui};
    remainder = 5'd0;
    for (int i = 18; i >= 0; i--) begin
      feedback = remainder[4] ^ message[i];
      remainder = {remainder[3:0], 1'b0};
      if (feedback) remainder = remainder ^ 5'b00101;
    end
    return remainder;
  endfunction

  function automatic bit [7:0] make_stf(bit [5:0] osf, bit sn);
    return {osf, sn, ~(^{osf, sn})};
  endfunction

  function automatic bit stf_parity_ok(bit [7:0] stf);
    return ^stf;
  endfunction

  function automatic bit header_ok(bit [7:0] b0, bit [7:0] b1, bit [7:0] b2);
    bit [5:0] li;
    bit [4:0] uui;
    li = b1[7:2];
    uui = {b1[1:0], b2[7:5]};
    return (li <= 6'd44) && (hec5(b0, li, uui) == b2[4:0]);
  endfunction

  function automatic int minicell_length(bit [7:0] b1);
    return int'(b1[7:2]) + 4;
  endfunction

  // IPV4 CHECKSUM
  function automatic bit [15:0] csum_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic bit [15:0] header_sum(octets_t p);
    bit [15:0] sum;
    sum = 16'd0;
    for (int i = 0; i < 10; i++) sum = csum_add(sum, {p[2*i], p[2*i+1]});
    return sum;
  endfunction

  function automatic bit same_octets(octets_t a, octets_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic string hex_octets(octets_t a, int limit = 12);
    string s;
    s = "";
    foreach (a[i]) begin
      if (i >= limit) begin
        s = {s, " ..."};
        break;
      end
      s = {s, $sformatf(" %02x", a[i])};
    end
    return s;
  endfunction

  function automatic octets_t word_octets(bit [31:0] w);
    octets_t q;
    q.push_back(w[31:24]);
    q.push_back(w[23:16]);
    q.push_back(w[15:8]);
    q.push_back(w[7:0]);
    return q;
  endfunction

  function automatic bit [31:0] octets_word(octets_t p, int at);
    return {p[at], p[at+1], p[at+2], p[at+3]};
  endfunction

  // STIMULUS STREAMS
  // Each process that makes stimulus draws from its own generator, seeded from the run's seed and
  // a stream number, so that the stimulus does not depend on the order in which processes run
  // within a time step, nor on the simulator's own random state.
  localparam int STREAM_TEST        = 1;
  localparam int STREAM_FORWARD     = 2;
  localparam int STREAM_REVERSE     = 3;
  localparam int STREAM_CELL_SOURCE = 4;
  localparam int STREAM_CELL_SINK   = 5;
  localparam int STREAM_PKT_SOURCE  = 6;
  localparam int STREAM_PKT_SINK    = 7;
  localparam int STREAM_RING        = 8;
  localparam int STREAM_SENDER      = 100;  // plus the connection
  localparam int STREAM_PACKER_SIDE = 200;  // plus the connection

  // splitmix64
  class stream_random;
    bit [63:0] state;

    function new(int seed, int stream);
      state = {32'(seed), 32'(stream)};
      void'(word());
    endfunction

    function bit [31:0] word();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[63:32];
    endfunction

    // like $urandom_range: both limits included, in either order
    function int range(int high, int low = 0);
      int span;
      if (high < low) begin
        span = high;
        high = low;
        low = span;
      end
      span = high - low + 1;
      return low + int'(word() % 32'(span));
    endfunction
  endclass

  // MINICELL RECORD
  class minicell;
    int conn = 0;
    int id = 0;
    octets_t data;
    realtime t_done = 0;    // time the last byte entered the block
    longint position = 0;   // reverse path: ingress byte position of the last byte
    int cell_serial = 0;    // forward path: serial number of the cell with the last byte
    int loss_event = -1;    // reset event that may have taken it
    bit either = 0;         // may or may not arrive, no reset needed
    bit delivered = 0;
  endclass

  // INGRESS CELL
  class cell_item;
    int conn = 0;
    bit [31:0] header = 0;
    bit [7:0] payload[48];
    int gap = 0;            // idle cycles before the cell
    int cut_at = 0;         // 0, or beats after which the next cell starts
    bit stray = 0;          // beats without soc, to be discarded
    bit model_skip = 0;     // expectations are set by the test itself
    int serial = 0;
    realtime t_first = 0;
    realtime t_done = 0;
  endclass

  // INGRESS PACKET
  class packet_item;
    octets_t data;
    int gap = 0;
    int cut_at = 0;         // 0, or beats after which the next sop follows at once
    bit stray = 0;          // beats without sop or eop, to be discarded
    int serial = 0;
    minicell parts[$];      // minicells the matcher will pass on
    realtime t_first = 0;
    realtime t_done = 0;
  endclass

  // RESET EVENT
  class reset_event;
    string domain;
    realtime start = 0;
    realtime stop = 0;
    int budget_bytes = 0;   // forward and reverse bytes that may go missing, -1 for any
    int lost_bytes = 0;
    int lost_items = 0;
  endclass

  // RING FRAME
  class ring_frame;
    bit [7:0] bytes[9];
    int length = 9;
    bit [7:0] returned[9];
    int returned_count = 0;
    bit done = 0;
    bit lost = 0;
    int retries = 0;
    bit [7:0] status = 0;
    bit [31:0] rdata = 0;
    longint sent_cycle = 0;

    function new(bit [7:0] opcode, bit [7:0] node, bit [15:0] address, bit [31:0] data);
      bytes[0] = opcode;
      bytes[1] = node;
      bytes[2] = address[15:8];
      bytes[3] = address[7:0];
      bytes[4] = data[31:24];
      bytes[5] = data[23:16];
      bytes[6] = data[15:8];
      bytes[7] = data[7:0];
      bytes[8] = 8'h00;
    endfunction

    function bit is_access();
      return length == 9 && bytes[1] == 8'h01 && (bytes[0] == 8'h01 || bytes[0] == 8'h02);
    endfunction

    // reaches the decision point of a read (B3) or a write (B7) at this node
    function bit is_decided();
      if (bytes[1] != 8'h01) return 0;
      if (bytes[0] == 8'h02) return length >= 4;
      if (bytes[0] == 8'h01) return length >= 8;
      return 0;
    endfunction

    function bit [15:0] address();
      return {bytes[2], bytes[3]};
    endfunction

    function bit [31:0] data();
      return {bytes[4], bytes[5], bytes[6], bytes[7]};
    endfunction
  endclass

  // AAL2 CPS SENDER
  // One per connection. Minicells are queued as a byte stream and cut into cells of 47
  // bytes after the STF, with OSF and SN set as a far-end CPS transmitter would.
  class cps_sender;
    int conn = 0;
    bit [7:0] cid = 0;
    bit sn = 0;
    octets_t stream;
    int boundary[$];          // lengths of the minicells in the stream, in order
    int head_left = 0;        // bytes of the first minicell in the stream already sent
    int made = 0;
    octets_t generated[$];
    stream_random random;

    function new(int c, bit [7:0] id, int seed, int stream);
      conn = c;
      cid = id;
      random = new(seed, stream);
    endfunction

    function octets_t build(int li, bit bad_hec = 0, bit [7:0] use_cid = 0);
      octets_t m;
      bit [4:0] uui;
      bit [4:0] hec;
      bit [7:0] c;
      c = (use_cid != 0) ? use_cid : cid;
      uui = 5'(random.word());
      hec = hec5(c, 6'(li), uui);
      if (bad_hec) hec = hec ^ (5'd1 << random.range(4, 0));
      m.push_back(c);
      m.push_back({6'(li), uui[4:3]});
      m.push_back({uui[2:0], hec});
      m.push_back(8'(made));
      for (int i = 1; i <= li; i++) m.push_back(i == 1 ? 8'(conn) : 8'(random.word()));
      made++;
      return m;
    endfunction

    function void queue_minicell(octets_t m);
      foreach (m[i]) stream.push_back(m[i]);
      boundary.push_back(m.size());
      generated.push_back(m);
    endfunction

    function void add(int li, bit bad_hec = 0);
      queue_minicell(build(li, bad_hec));
    endfunction

    function int pending();
      return stream.size();
    endfunction

    // bytes still to send of the minicell at the head of the stream
    function int continuation();
      if (boundary.size() == 0) return 0;
      return (head_left == 0) ? 0 : boundary[0] - head_left;
    endfunction

    function void next_cell(ref bit [7:0] p[48]);
      int cont;
      int space;
      int pos;
      cont = continuation();
      p[0] = make_stf(6'((cont > 47) ? 47 : cont), sn);
      sn = ~sn;
      pos = 1;
      while (pos < 48 && boundary.size() > 0) begin
        int left;
        int take;
        left = boundary[0] - head_left;
        space = 48 - pos;
        take = (left < space) ? left : space;
        for (int i = 0; i < take; i++) p[pos + i] = stream.pop_front();
        pos += take;
        if (take == left) begin
          void'(boundary.pop_front());
          head_left = 0;
        end else begin
          head_left += take;
        end
      end
      for (int i = pos; i < 48; i++) p[i] = 8'h00;
    endfunction
  endclass

  // EXTRACTOR MODEL
  // Per-cell processing of the minicell extractor, in the order the interface gives.
  class cps_extractor;
    bit valid[CONNS];
    bit sync[CONNS];
    bit sn_last[CONNS];
    octets_t held[CONNS];
    octets_t out[$];
    int counts[CNT_COUNT];

    function new();
      invalidate_all();
      foreach (counts[i]) counts[i] = 0;
    endfunction

    function void invalidate(int c);
      valid[c] = 0;
      sync[c] = 0;
      held[c].delete();
    endfunction

    function void invalidate_all();
      for (int c = 0; c < CONNS; c++) invalidate(c);
    endfunction

    function void process(int c, bit [7:0] p[48], bit enabled);
      bit [7:0] stf;
      bit [5:0] osf;
      bit sn;
      int pos;
      bit header_bad;
      out.delete();
      counts[CNT_CELLS_IN]++;
      if (!enabled) begin
        counts[CNT_CELLS_DROPPED]++;
        return;
      end
      stf = p[0];
      osf = stf[7:2];
      sn = stf[1];
      if (!stf_parity_ok(stf) || osf > 6'd47) begin
        counts[CNT_STF_ERRORS]++;
        invalidate(c);
        return;
      end
      if (valid[c] && sync[c] && sn != !sn_last[c]) begin
        counts[CNT_SN_ERRORS]++;
        held[c].delete();
      end
      pos = -1;
      header_bad = 0;

      // continuation of a held minicell
      if (held[c].size() > 0) begin
        int h;
        int total;
        int rest;
        int wanted;
        h = held[c].size();
        total = (h >= 2) ? minicell_length(held[c][1]) : minicell_length(p[1]);
        rest = total - h;
        wanted = (rest > 47) ? 47 : rest;
        if (int'(osf) != wanted) begin
          counts[CNT_OSF_ERRORS]++;
          held[c].delete();
        end else begin
          int take;
          take = (rest > 47) ? 47 : rest;
          for (int i = 1; i <= take; i++) begin
            held[c].push_back(p[i]);
            if (held[c].size() == 3 && h < 3) begin
              if (!header_ok(held[c][0], held[c][1], held[c][2])) begin
                header_bad = 1;
                break;
              end
            end
          end
          if (header_bad) begin
            counts[CNT_HDR_ERRORS]++;
            held[c].delete();
            pos = 48;
          end else if (rest <= 47) begin
            out.push_back(held[c]);
            counts[CNT_MINICELLS_OUT]++;
            held[c].delete();
            pos = 1 + rest;
          end else begin
            pos = 48;
          end
        end
      end

      // new headers from OSF
      if (pos < 0) pos = (osf == 6'd47) ? 48 : 1 + int'(osf);
      while (pos < 48 && !header_bad) begin
        if (p[pos] == 8'h00) break;
        if (pos + 3 <= 48) begin
          int total;
          if (!header_ok(p[pos], p[pos+1], p[pos+2])) begin
            counts[CNT_HDR_ERRORS]++;
            header_bad = 1;
            break;
          end
          total = minicell_length(p[pos+1]);
          if (pos + total <= 48) begin
            octets_t m;
            for (int i = 0; i < total; i++) m.push_back(p[pos + i]);
            out.push_back(m);
            counts[CNT_MINICELLS_OUT]++;
            pos += total;
          end else begin
            for (int i = pos; i < 48; i++) held[c].push_back(p[i]);
            pos = 48;
          end
        end else begin
          for (int i = pos; i < 48; i++) held[c].push_back(p[i]);
          pos = 48;
        end
      end
      sn_last[c] = sn;
      sync[c] = !header_bad;
      valid[c] = 1;
    endfunction
  endclass

  // MATCHER MODEL
  class matcher_model;
    int counts[CNT_COUNT];
    int out_conn[$];
    octets_t out_data[$];
    int out_end[$];           // offset in the packet of each minicell's last byte

    function new();
      foreach (counts[i]) counts[i] = 0;
    endfunction

    // port_bundle: enabled MATCH_CFG entries as port -> bundle
    function void process(octets_t p, int port_bundle[int]);
      int size;
      int total_length;
      int limit;
      int pos;
      bit [15:0] port;
      out_conn.delete();
      out_data.delete();
      out_end.delete();
      size = p.size();
      if (size < 20) begin
        counts[CNT_PKT_DROPPED]++;
        return;
      end
      if (p[0][7:4] != 4'd4 || p[0][3:0] != 4'd5 || p[9] != 8'd17 || header_sum(p) != 16'hFFFF
          || size < 32) begin
        counts[CNT_PKT_DROPPED]++;
        return;
      end
      port = {p[22], p[23]};
      if (!port_bundle.exists(int'(port))) begin
        counts[CNT_PORT_MISSES]++;
        return;
      end
      total_length = {p[2], p[3]};
      limit = (total_length < size) ? total_length : size;
      pos = 32;
      while (pos < limit) begin
        int conn;
        int length;
        conn = p[pos];
        if (conn >= CONNS) begin
          counts[CNT_BAD_ENTRY]++;
          break;
        end
        if (pos + 4 > limit) begin
          counts[CNT_CUT_MINICELLS]++;
          break;
        end
        if (p[pos+1] == 8'h00 || !header_ok(p[pos+1], p[pos+2], p[pos+3])) begin
          counts[CNT_MATCH_HDR_ERRORS]++;
          break;
        end
        length = minicell_length(p[pos+2]);
        if (pos + 1 + length > limit) begin
          counts[CNT_CUT_MINICELLS]++;
          break;
        end
        begin
          octets_t m;
          for (int i = 0; i < length; i++) m.push_back(p[pos + 1 + i]);
          out_conn.push_back(conn);
          out_data.push_back(m);
          out_end.push_back(pos + length);
        end
        pos += 1 + length;
      end
    endfunction
  endclass

  // SCOREBOARD
  class amux_scoreboard;
    int errors = 0;
    int error_limit = 30;
    bit verbose = 0;

    // configuration as performed in the block; bundles is the design's BUNDLES, found over the ring
    int bundles = 16;
    bit conn_enabled[CONNS];
    int conn_bundle[CONNS];
    bit bundle_enabled[CONNS];
    bit [31:0] template_word[CONNS][8];
    bit match_enabled[CONNS];
    bit [15:0] match_port[CONNS];
    bit pack_enabled[CONNS];
    bit [31:0] atm_header[CONNS];
    int tick_div = 83;
    int bundle_timeout = 1000;
    int cu_timeout = 200;

    // stimulus streams of the test body and of the two traffic generators
    stream_random test_random;
    stream_random forward_random;
    stream_random reverse_random;

    // forward stimulus
    cps_sender sender[CONNS];
    cell_item cell_queue[$];
    int fwd_conns[$];
    int fwd_budget = 0;       // cells still to generate, -1 for no limit
    int fwd_gap = 0;
    bit fwd_in_turn = 0;      // connections in turn rather than at random
    int fwd_turn = 0;
    int li_min = 0;
    int li_max = 44;
    int cells_made = 0;
    int cells_completed = 0;
    int last_cell_serials[$];
    bit model_check = 0;

    // forward models and expectations
    cps_extractor extractor;
    minicell fwd_expected[CONNS][$];
    int seq_expected[CONNS];
    int seq_slack[CONNS];
    int fwd_delivered = 0;
    int fwd_lost = 0;
    int packets_seen = 0;
    int packets_truncated = 0;
    bit fwd_pause = 0;

    // reverse stimulus; minicells for the packer have their own senders, apart from the forward ones
    cps_sender packer_sender[CONNS];
    packet_item packet_queue[$];
    int rev_bundles[$];
    int rev_budget = 0;
    int rev_gap = 0;
    int rev_payload_min = 100;
    int rev_payload_max = 512;
    bit rev_pause = 0;
    longint rev_position = 0;
    int packets_made = 0;

    // reverse models and expectations
    matcher_model matcher;
    minicell rev_expected[CONNS][$];
    int rx_expect_sn[CONNS];
    octets_t rx_held[CONNS];
    bit rx_resync[CONNS];
    int rev_delivered = 0;
    int rev_lost = 0;
    int cells_seen = 0;
    int cells_padded = 0;
    int pack_mc_dropped = 0;
    realtime core_epoch_after = 0; // cells starting later belong to the block after a core reset
    bit core_epoch_pending = 0;
    realtime counted_after = 0;    // cells and packets starting later are in the block's counters

    // transactions at the ports over the whole run, for comparing simulations
    int total_cells_in = 0;
    int total_cells_out = 0;
    int total_packets_in = 0;
    int total_packets_out = 0;

    // timing records
    realtime packet_sop_time[$];
    int packet_bundle_log[$];
    realtime packet_first_entry_time[$];
    realtime cell_out_time[$];
    int cell_out_conn_log[$];
    bit cell_out_padded_log[$];
    realtime cell_out_first_byte_time[$];

    // resets
    reset_event events[$];
    bit domain_in_reset[string];

    function new(int seed = 1);
      test_random = new(seed, STREAM_TEST);
      forward_random = new(seed, STREAM_FORWARD);
      reverse_random = new(seed, STREAM_REVERSE);
      extractor = new;
      matcher = new;
      core_registers_reset();
      for (int c = 0; c < CONNS; c++) begin
        rx_expect_sn[c] = 0;
        rx_resync[c] = 0;
        atm_header[c] = 0;
        for (int w = 0; w < 8; w++) template_word[c][w] = 0;
      end
      for (int c = 0; c < CONNS; c++) begin
        sender[c] = new(c, 8'(16 + c % 32), seed, STREAM_SENDER + c);
        packer_sender[c] = new(c, 8'(16 + c % 32), seed, STREAM_PACKER_SIDE + c);
      end
      fwd_budget = 0;
      rev_budget = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    // TEMPLATE
    function void make_template(int b);
      bit [15:0] base;
      bit [7:0] tos;
      bit [15:0] ident;
      bit [7:0] ttl;
      bit [31:0] src;
      bit [31:0] dst;
      tos = 8'(test_random.word());
      ident = 16'(test_random.word());
      ttl = 8'(test_random.range(255, 1));
      src = test_random.word();
      dst = test_random.word();
      template_word[b][0] = {8'h45, tos, 16'h0000};
      template_word[b][1] = {ident, 16'h4000};
      template_word[b][2] = {ttl, 8'd17, 16'h0000};
      template_word[b][3] = src;
      template_word[b][4] = dst;
      template_word[b][5] = {16'h8000 + 16'(b), 16'h9000 + 16'(b)};
      template_word[b][6] = 32'h0000_0000;
      base = 16'd0;
      base = csum_add(base, {8'h45, tos});
      base = csum_add(base, ident);
      base = csum_add(base, 16'h4000);
      base = csum_add(base, {ttl, 8'd17});
      base = csum_add(base, src[31:16]);
      base = csum_add(base, src[15:0]);
      base = csum_add(base, dst[31:16]);
      base = csum_add(base, dst[15:0]);
      template_word[b][7] = {16'hC000 | 16'(test_random.range(16'h3FFF, 0)), base};
    endfunction

    function int bundle_of_port(bit [15:0] dst_port);
      for (int b = 0; b < CONNS; b++)
        if (template_word[b][5][15:0] == dst_port) return b;
      return -1;
    endfunction

    // CONFIGURATION EFFECTS
    function void reg_written(bit [15:0] address, bit [31:0] data);
      int index;
      index = int'(address[11:0]);
      case (address[15:12])
        4'h0: if (address == REG_TICK_DIV) tick_div = int'(data[15:0]);
        4'h1: if (address[11:6] == 0) begin
          conn_enabled[index] = data[31];
          conn_bundle[index] = int'(data[5:0]);
          extractor.invalidate(index);
        end
        4'h2: begin
          if (address == REG_BUNDLE_TIMEOUT) bundle_timeout = int'(data[15:0]);
          if (address[11:8] == 4'h2 && index - 'h200 < bundles) begin
            bundle_enabled[index - 'h200] = data[31];
            if (data[31]) seq_expected[index - 'h200] = 0;
          end
        end
        4'h3: if (address < 16'h3200) template_word[index >> 3][index & 7] = data;
        4'h4: if (address[11:8] == 0 && index < bundles) begin
          match_enabled[index] = data[31];
          match_port[index] = data[15:0];
        end
        4'h5: begin
          if (address[11:8] == 0 && index < CONNS) begin
            pack_enabled[index] = data[31];
            rx_held[index].delete();
            rx_expect_sn[index] = 0;
            rx_resync[index] = 0;
            foreach (rev_expected[index][i])
              if (!rev_expected[index][i].delivered) rev_expected[index][i].either = 1;
          end
          if (address == REG_CU_TIMEOUT) cu_timeout = int'(data[15:0]);
          if (address[11:8] == 4'h2 && index - 'h200 < CONNS) atm_header[index - 'h200] = data;
        end
        default: ;
      endcase
    endfunction

    function void core_registers_reset();
      for (int i = 0; i < CONNS; i++) begin
        conn_enabled[i] = 0;
        bundle_enabled[i] = 0;
        match_enabled[i] = 0;
        match_port[i] = 0;
        pack_enabled[i] = 0;
        seq_expected[i] = 0;
        seq_slack[i] = 0;
      end
      tick_div = 83;
      bundle_timeout = 1000;
      cu_timeout = 200;
      extractor.invalidate_all();
      foreach (extractor.counts[i]) extractor.counts[i] = 0;
      foreach (matcher.counts[i]) matcher.counts[i] = 0;
      pack_mc_dropped = 0;
      packets_seen = 0;
      cells_seen = 0;
      cells_padded = 0;
    endfunction

    function int expected_counter(int index);
      case (index)
        CNT_CELLS_IN, CNT_CELLS_DROPPED, CNT_STF_ERRORS, CNT_SN_ERRORS, CNT_OSF_ERRORS,
        CNT_HDR_ERRORS, CNT_MINICELLS_OUT, CNT_MUX_MC_DROPPED: return extractor.counts[index];
        CNT_PACKETS_OUT: return packets_seen;
        CNT_PKT_DROPPED, CNT_PORT_MISSES, CNT_BAD_ENTRY, CNT_MATCH_HDR_ERRORS,
        CNT_CUT_MINICELLS: return matcher.counts[index];
        CNT_CELLS_OUT: return cells_seen;
        CNT_CELLS_PADDED: return cells_padded;
        default: return pack_mc_dropped;
      endcase
    endfunction

    // FORWARD STIMULUS
    function cell_item next_cell();
      cell_item item;
      int c;
      if (cell_queue.size() > 0) return cell_queue.pop_front();
      if (fwd_pause || fwd_budget == 0 || fwd_conns.size() == 0) return null;
      if (fwd_in_turn) begin
        fwd_turn = (fwd_turn + 1) % fwd_conns.size();
        c = fwd_conns[fwd_turn];
      end else begin
        c = fwd_conns[forward_random.range(fwd_conns.size() - 1, 0)];
      end
      while (sender[c].pending() < 47) sender[c].add(forward_random.range(li_max, li_min));
      item = make_cell(c);
      item.gap = fwd_gap;
      if (fwd_budget > 0) fwd_budget--;
      return item;
    endfunction

    function cell_item make_cell(int c);
      cell_item item;
      item = new;
      item.conn = c;
      item.header = sender[c].random.word();
      sender[c].next_cell(item.payload);
      item.serial = cells_made++;
      return item;
    endfunction

    // a cell whose 26 beats were all taken
    function void cell_accepted(cell_item item);
      bit lost;
      total_cells_in++;
      lost = 0;
      foreach (events[i]) begin
        reset_event e;
        e = events[i];
        if (e.domain != "core" && e.domain != "cell") continue;
        if (item.t_first < e.start && item.t_done >= e.start) lost = 1;
        if (e.domain == "core" && item.t_first >= e.start && item.t_first < e.start + 10 * 25.72)
          lost = 1;
        if (item.t_first >= e.start && item.t_first < e.stop) lost = 1;
      end
      if (lost) begin
        if (verbose) note($sformatf("cell %0d of conn %0d cut by a reset", item.serial, item.conn));
        return;
      end
      cells_completed++;
      last_cell_serials.push_back(item.serial);
      if (last_cell_serials.size() > 4) void'(last_cell_serials.pop_front());
      if (item.model_skip) return;
      extractor.process(item.conn, item.payload, conn_enabled[item.conn]);
      foreach (extractor.out[i]) begin
        minicell m;
        m = new;
        m.conn = item.conn;
        m.data = extractor.out[i];
        m.t_done = item.t_done;
        m.cell_serial = item.serial;
        if (model_check) begin
          if (sender[item.conn].generated.size() == 0 ||
              !same_octets(sender[item.conn].generated[0], m.data))
            fail($sformatf("model self-check: conn %0d minicell differs from the generated one",
                           item.conn));
          else void'(sender[item.conn].generated.pop_front());
        end
        expect_forward(m);
      end
    endfunction

    function void expect_forward(minicell m);
      if (!bundle_enabled[conn_bundle[m.conn]] || conn_bundle[m.conn] >= bundles) begin
        extractor.counts[CNT_MUX_MC_DROPPED]++;
        return;
      end
      fwd_expected[m.conn].push_back(m);
    endfunction

    // FORWARD CHECK
    function bit lossable(minicell m, string path);
      if (m.either) return 1;
      if (m.loss_event < 0) return 0;
      if (events[m.loss_event].budget_bytes >= 0 &&
          events[m.loss_event].lost_bytes + m.data.size() > events[m.loss_event].budget_bytes) begin
        fail($sformatf("%s: more than %0d bytes lost at the %s reset of %0.1f ns", path,
                       events[m.loss_event].budget_bytes, events[m.loss_event].domain,
                       events[m.loss_event].start));
        return 1;
      end
      events[m.loss_event].lost_bytes += m.data.size();
      events[m.loss_event].lost_items++;
      return 1;
    endfunction

    function void observe_forward(int b, int conn, octets_t data);
      int found;
      found = -1;
      foreach (fwd_expected[conn][i]) begin
        if (same_octets(fwd_expected[conn][i].data, data)) begin
          found = i;
          break;
        end
        if (i > 400) break;
      end
      if (found < 0) begin
        fail($sformatf("forward: unexpected minicell on conn %0d in bundle %0d:%s", conn, b,
                       hex_octets(data)));
        return;
      end
      for (int i = 0; i < found; i++) begin
        minicell m;
        m = fwd_expected[conn].pop_front();
        if (lossable(m, "forward")) fwd_lost++;
        else fail($sformatf("forward: conn %0d minicell %s missing (next one arrived)", conn,
                            hex_octets(m.data, 6)));
      end
      begin
        minicell m;
        m = fwd_expected[conn].pop_front();
        m.delivered = 1;
        fwd_delivered++;
      end
    endfunction

    // a packet taken on pkt_out; cut_ok when a core reset allows it to end short
    function void packet_seen(octets_t p, realtime t_sop, bit cut_ok);
      int b;
      int total_length;
      int payload;
      int limit;
      int pos;
      bit [15:0] seq;
      realtime first_entry;
      bit counted;
      string remark;

      // A packet that started before the last core reset ended was counted in PACKETS_OUT before
      // the reset cleared it, or never.
      counted = t_sop >= counted_after;
      total_packets_out++;
      remark = "";
      if (cut_ok) remark = ", may be cut";
      if (!counted) remark = {remark, ", built before the core reset"};
      if (verbose) note($sformatf("pkt_out: %0d bytes, sop at %0.1f ns%s", p.size(), t_sop, remark));
      if (p.size() < 32) begin
        if (!cut_ok) fail($sformatf("pkt_out: packet of %0d bytes", p.size()));
        if (cut_ok) packets_truncated++;
        if (cut_ok && counted) packets_seen++;
        return;
      end
      b = bundle_of_port({p[22], p[23]});
      if (b < 0 || b >= bundles) begin
        fail($sformatf("pkt_out: UDP destination port %04x of no bundle", {p[22], p[23]}));
        return;
      end
      if (counted) packets_seen++;
      total_length = {p[2], p[3]};
      payload = total_length - 32;
      if (payload < 1 || payload > 512)
        fail($sformatf("pkt_out: bundle %0d payload of %0d bytes", b, payload));
      if (p.size() != total_length) begin
        if (!(cut_ok && p.size() < total_length))
          fail($sformatf("pkt_out: bundle %0d packet of %0d bytes with total length %0d", b,
                         p.size(), total_length));
        else packets_truncated++;
      end

      // headers against the template
      if ({p[0], p[1]} != template_word[b][0][31:16])
        fail($sformatf("pkt_out: bundle %0d version/IHL/TOS %04x", b, {p[0], p[1]}));
      if (octets_word(p, 4) != template_word[b][1])
        fail($sformatf("pkt_out: bundle %0d identification/flags %08x", b, octets_word(p, 4)));
      if ({p[8], p[9]} != template_word[b][2][31:16])
        fail($sformatf("pkt_out: bundle %0d TTL/protocol %04x", b, {p[8], p[9]}));
      if (header_sum(p) != 16'hFFFF)
        fail($sformatf("pkt_out: bundle %0d header checksum %04x does not verify", b,
                       {p[10], p[11]}));
      if ({p[10], p[11]} != ~csum_add(template_word[b][7][15:0], 16'(total_length)))
        fail($sformatf("pkt_out: bundle %0d header checksum %04x", b, {p[10], p[11]}));
      if (octets_word(p, 12) != template_word[b][3] || octets_word(p, 16) != template_word[b][4])
        fail($sformatf("pkt_out: bundle %0d addresses", b));
      if (octets_word(p, 20) != template_word[b][5])
        fail($sformatf("pkt_out: bundle %0d UDP ports %08x", b, octets_word(p, 20)));
      if ({p[24], p[25]} != 16'(12 + payload) || {p[26], p[27]} != 16'h0000)
        fail($sformatf("pkt_out: bundle %0d UDP length/checksum %08x (payload %0d)", b,
                       octets_word(p, 24), payload));
      if ({p[28], p[29]} != template_word[b][7][31:16])
        fail($sformatf("pkt_out: bundle %0d control word %04x", b, {p[28], p[29]}));
      seq = {p[30], p[31]};
      if (cut_ok) begin
        // built before the core reset: its sequence belongs to the old count
      end else if (seq != 16'(seq_expected[b])) begin
        if (seq_slack[b] > 0 && 16'(seq - 16'(seq_expected[b])) <= 16'(seq_slack[b])) begin
          if (verbose) note($sformatf("bundle %0d sequence skips to %0d", b, seq));
        end else begin
          fail($sformatf("pkt_out: bundle %0d sequence %0d, expected %0d", b, seq,
                         seq_expected[b]));
        end
      end
      if (!cut_ok) begin
        seq_slack[b] = 0;
        seq_expected[b] = int'(16'(seq + 16'd1));
      end

      // entries
      limit = (p.size() < total_length) ? p.size() : total_length;
      pos = 32;
      first_entry = 0;
      while (pos < limit) begin
        int conn;
        int length;
        octets_t m;
        conn = p[pos];
        if (conn >= CONNS) begin
          fail($sformatf("pkt_out: bundle %0d connection byte %02x at %0d", b, conn, pos));
          break;
        end
        if (conn_bundle[conn] != b)
          fail($sformatf("pkt_out: conn %0d minicell in bundle %0d, configured %0d", conn, b,
                         conn_bundle[conn]));
        if (pos + 4 > limit) begin
          if (!cut_ok) fail($sformatf("pkt_out: bundle %0d entry cut at %0d", b, pos));
          break;
        end
        if (!header_ok(p[pos+1], p[pos+2], p[pos+3])) begin
          fail($sformatf("pkt_out: bundle %0d bad minicell header at %0d: %02x %02x %02x %02x", b,
                         pos, p[pos], p[pos+1], p[pos+2], p[pos+3]));
          break;
        end
        length = minicell_length(p[pos+2]);
        if (pos + 1 + length > limit) begin
          if (!cut_ok) fail($sformatf("pkt_out: bundle %0d entry overruns the payload", b));
          break;
        end
        for (int i = 0; i < length; i++) m.push_back(p[pos + 1 + i]);
        if (pos == 32 && fwd_expected[conn].size() > 0) first_entry = fwd_expected[conn][0].t_done;
        observe_forward(b, conn, m);
        pos += 1 + length;
      end
      packet_sop_time.push_back(t_sop);
      packet_bundle_log.push_back(b);
      packet_first_entry_time.push_back(first_entry);
    endfunction

    // REVERSE STIMULUS
    function packet_item make_packet(int b, int payload_min, int payload_max,
                                     stream_random random = null);
      packet_item item;
      octets_t body;
      int target;
      int conns[$];
      for (int c = 0; c < CONNS; c++)
        if (conn_bundle[c] == b && pack_enabled[c] && conn_enabled[c]) conns.push_back(c);
      if (conns.size() == 0)
        for (int c = 0; c < CONNS; c++)
          if (conn_bundle[c] == b && (pack_enabled[c] || conn_enabled[c])) conns.push_back(c);
      if (conns.size() == 0) conns.push_back(b);
      if (random == null) random = test_random;
      target = random.range(payload_max, payload_min);
      while (1) begin
        int c;
        int li;
        octets_t m;
        c = conns[random.range(conns.size() - 1, 0)];
        li = random.range(li_max, li_min);
        if (body.size() + li + 5 > target) begin
          li = target - body.size() - 5;
          if (li < 0) break;
          if (li > 44) li = 44;
        end
        m = packer_sender[c].build(li);
        body.push_back(8'(c));
        foreach (m[i]) body.push_back(m[i]);
        if (body.size() + 5 > target) break;
      end
      item = new;
      item.data = bundle_packet(b, body, random);
      return item;
    endfunction

    function octets_t bundle_packet(int b, octets_t body, stream_random random = null);
      octets_t p;
      bit [15:0] total_length;
      bit [15:0] sum;
      if (random == null) random = test_random;
      total_length = 16'(32 + body.size());
      p.push_back(8'h45);
      p.push_back(8'(random.word()));
      p.push_back(total_length[15:8]);
      p.push_back(total_length[7:0]);
      repeat (4) p.push_back(8'(random.word()));
      p.push_back(8'(random.range(255, 1)));
      p.push_back(8'd17);
      p.push_back(8'h00);
      p.push_back(8'h00);
      repeat (8) p.push_back(8'(random.word()));
      p.push_back(8'(random.word()));
      p.push_back(8'(random.word()));
      p.push_back(match_port[b][15:8]);
      p.push_back(match_port[b][7:0]);
      p.push_back(8'(((12 + body.size()) >> 8)));
      p.push_back(8'(12 + body.size()));
      p.push_back(8'(random.word()));
      p.push_back(8'(random.word()));
      repeat (4) p.push_back(8'(random.word()));
      foreach (body[i]) p.push_back(body[i]);
      sum = ~header_sum(p);
      p[10] = sum[15:8];
      p[11] = sum[7:0];
      return p;
    endfunction

    function void fix_checksum(ref octets_t p);
      bit [15:0] sum;
      p[10] = 0;
      p[11] = 0;
      sum = ~header_sum(p);
      p[10] = sum[15:8];
      p[11] = sum[7:0];
    endfunction

    function packet_item next_packet();
      packet_item item;
      if (packet_queue.size() > 0) return packet_queue.pop_front();
      if (rev_pause || rev_budget == 0 || rev_bundles.size() == 0) return null;
      item = make_packet(rev_bundles[reverse_random.range(rev_bundles.size() - 1, 0)],
                         rev_payload_min, rev_payload_max, reverse_random);
      item.gap = rev_gap;
      if (rev_budget > 0) rev_budget--;
      return item;
    endfunction

    // The matcher passes a minicell on as soon as its bytes are in, so the expectations are set
    // when the first beat of a packet is taken and withdrawn if a reset cuts the packet.
    function void packet_started(packet_item item, octets_t taken);
      int port_bundle[int];
      longint start;
      total_packets_in++;
      start = rev_position;
      foreach (events[i])
        if (events[i].domain == "core" && item.t_first >= events[i].start &&
            item.t_first < events[i].start + 10 * 16.0) begin
          if (verbose) note($sformatf("ingress packet %0d started in a core reset", item.serial));
          return;
        end
      for (int b = 0; b < bundles; b++)
        if (match_enabled[b] && !port_bundle.exists(int'(match_port[b])))
          port_bundle[int'(match_port[b])] = b;
      matcher.process(taken, port_bundle);
      foreach (matcher.out_conn[i]) begin
        minicell m;
        int c;
        c = matcher.out_conn[i];
        if (!pack_enabled[c]) begin
          pack_mc_dropped++;
          continue;
        end
        m = new;
        m.conn = c;
        m.data = matcher.out_data[i];
        m.t_done = item.t_first;
        m.position = start + matcher.out_end[i];
        rev_expected[c].push_back(m);
        item.parts.push_back(m);
      end
    endfunction

    function void packet_bytes_taken(int count);
      rev_position += count;
    endfunction

    // a reset cut the packet on pkt_in: any of its minicells may be missing
    function void packet_cut(packet_item item);
      if (verbose) note($sformatf("ingress packet %0d cut by a reset", item.serial));
      foreach (item.parts[i]) item.parts[i].either = 1;
    endfunction

    // REVERSE CHECK
    function void observe_reverse(int conn, octets_t data, bit after_loss = 0);
      int found;
      found = -1;
      foreach (rev_expected[conn][i]) begin
        if (same_octets(rev_expected[conn][i].data, data)) begin
          found = i;
          break;
        end
        if (i > 400) break;
      end
      if (found < 0) begin
        // Cells lost in the egress FIFO at a cell reset can leave a held head that the next
        // cell's tail completes by chance (the packer keeps its partial cells), as for any
        // AAL2 receiver after a cell loss.
        if (after_loss) begin
          if (verbose) note($sformatf("conn %0d: minicell joined across lost cells dropped", conn));
          return;
        end
        fail($sformatf("cell_out: unexpected minicell on conn %0d:%s", conn, hex_octets(data)));
        return;
      end
      for (int i = 0; i < found; i++) begin
        minicell m;
        m = rev_expected[conn].pop_front();
        if (lossable(m, "reverse")) rev_lost++;
        else fail($sformatf("cell_out: conn %0d minicell %s missing (next one arrived)", conn,
                            hex_octets(m.data, 6)));
      end
      begin
        minicell m;
        m = rev_expected[conn].pop_front();
        m.delivered = 1;
        rev_delivered++;
      end
    endfunction

    // a whole cell taken on cell_out
    function void cell_seen(int conn, bit [31:0] header, bit [7:0] p[48], realtime t_soc);
      bit [5:0] osf;
      bit sn;
      int pos;
      bit padded;
      bit resync;
      bit counted;
      if (core_epoch_pending && t_soc > core_epoch_after) start_core_epoch();

      // CELLS_OUT counts a cell as it enters the egress FIFO, so one that started on the port
      // before the last core reset ended is not in the counter
      counted = t_soc >= counted_after;
      total_cells_out++;
      if (counted) cells_seen++;
      if (header != atm_header[conn])
        fail($sformatf("cell_out: conn %0d header %08x, expected %08x", conn, header,
                       atm_header[conn]));
      if (!stf_parity_ok(p[0])) fail($sformatf("cell_out: conn %0d STF %02x parity", conn, p[0]));
      osf = p[0][7:2];
      sn = p[0][1];
      resync = rx_resync[conn];
      rx_resync[conn] = 0;
      if (int'(sn) != rx_expect_sn[conn] && !resync)
        fail($sformatf("cell_out: conn %0d SN %0d, expected %0d", conn, sn, rx_expect_sn[conn]));
      rx_expect_sn[conn] = int'(!sn);
      pos = 1;
      padded = 0;
      if (rx_held[conn].size() > 0) begin
        int total;
        int rest;
        int wanted;
        total = (rx_held[conn].size() >= 2) ? minicell_length(rx_held[conn][1])
                                            : minicell_length(p[1]);
        rest = total - rx_held[conn].size();
        wanted = (rest > 47) ? 47 : rest;
        if (int'(osf) != wanted) begin
          if (!resync) fail($sformatf("cell_out: conn %0d OSF %0d, expected %0d", conn, osf,
                                      wanted));
          rx_held[conn].delete();
          pos = (osf >= 47) ? 48 : 1 + int'(osf);
        end else begin
          for (int i = 1; i <= wanted; i++) rx_held[conn].push_back(p[i]);
          pos = 1 + wanted;
          if (rest <= 47) begin
            octets_t m;
            m = rx_held[conn];
            rx_held[conn].delete();
            observe_reverse(conn, m, resync);
          end
        end
      end else begin
        if (osf != 0 && !resync)
          fail($sformatf("cell_out: conn %0d OSF %0d with no minicell continued", conn, osf));
        pos = (osf >= 47) ? 48 : 1 + int'(osf);
      end
      while (pos < 48) begin
        int total;
        if (p[pos] == 8'h00) begin
          padded = 1;
          for (int i = pos; i < 48; i++)
            if (p[i] != 8'h00) begin
              fail($sformatf("cell_out: conn %0d padding byte %0d is %02x", conn, i, p[i]));
              break;
            end
          break;
        end
        if (pos + 3 > 48) begin
          for (int i = pos; i < 48; i++) rx_held[conn].push_back(p[i]);
          break;
        end
        if (!header_ok(p[pos], p[pos+1], p[pos+2])) begin
          fail($sformatf("cell_out: conn %0d bad minicell header at %0d:%s", conn, pos,
                         $sformatf(" %02x %02x %02x", p[pos], p[pos+1], p[pos+2])));
          rx_held[conn].delete();
          break;
        end
        total = minicell_length(p[pos+1]);
        if (pos + total <= 48) begin
          octets_t m;
          for (int i = 0; i < total; i++) m.push_back(p[pos + i]);
          observe_reverse(conn, m);
          pos += total;
        end else begin
          for (int i = pos; i < 48; i++) rx_held[conn].push_back(p[i]);
          break;
        end
      end
      if (padded && counted) cells_padded++;
      if (verbose) begin
        string remark;
        remark = "";
        if (padded) remark = " padded";
        if (!counted) remark = {remark, " (sent before the core reset)"};
        note($sformatf("cell_out: conn %0d SN %0d OSF %0d%s, soc at %0.1f ns", conn, sn, osf, remark,
                       t_soc));
      end
      cell_out_time.push_back(t_soc);
      cell_out_conn_log.push_back(conn);
      cell_out_padded_log.push_back(padded);
    endfunction

    // The packer's SN and held minicells restart after a core reset, which the next cell seen
    // after the old cells have left makes effective.
    function void start_core_epoch();
      core_epoch_pending = 0;
      for (int c = 0; c < CONNS; c++) begin
        rx_held[c].delete();
        rx_expect_sn[c] = 0;
        rx_resync[c] = 0;
      end
    endfunction

    // RESET EVENTS
    function int reset_begin(string domain, realtime t);
      reset_event e;
      int index;
      e = new;
      e.domain = domain;
      e.start = t;
      e.stop = t + 1.0e9;
      index = events.size();
      domain_in_reset[domain] = 1;
      if (verbose) note($sformatf("%s reset begins", domain));
      case (domain)
        "core": begin
          e.budget_bytes = -1;
          for (int c = 0; c < CONNS; c++) begin
            foreach (fwd_expected[c][i]) if (fwd_expected[c][i].loss_event < 0)
              fwd_expected[c][i].loss_event = index;
            foreach (rev_expected[c][i]) if (rev_expected[c][i].loss_event < 0)
              rev_expected[c][i].loss_event = index;
          end
          core_registers_reset();
          core_epoch_pending = 1;
          core_epoch_after = t + 8 * 25.72;
          counted_after = 1.0e18;
        end
        "cell": begin
          // forward: the cells in the ingress FIFO and under the extractor; reverse: the cells
          // in the egress FIFO, in cell_tx and the one being written
          e.budget_bytes = 2 * (5 * 47 + 2 * 48);

          // A core reset whose epoch no cell has started yet must not clear the resync below
          // when the first cell after this reset arrives.
          if (core_epoch_pending && t > core_epoch_after) start_core_epoch();
          for (int c = 0; c < CONNS; c++) begin
            foreach (fwd_expected[c][i])
              if (fwd_expected[c][i].loss_event < 0 &&
                  fwd_expected[c][i].cell_serial >= (last_cell_serials.size() > 0 ?
                                                     last_cell_serials[0] : 0))
                fwd_expected[c][i].loss_event = index;
            foreach (rev_expected[c][i]) if (rev_expected[c][i].loss_event < 0)
              rev_expected[c][i].loss_event = index;
            rx_resync[c] = 1;
          end
          extractor.invalidate_all();
        end
        "pkt": begin
          // forward: packets in the builder, the egress FIFO and pkt_tx; reverse: the FIFO
          // contents and the matcher's packet in progress
          e.budget_bytes = 3 * 544 + 256;
          for (int c = 0; c < CONNS; c++) begin
            foreach (fwd_expected[c][i]) if (fwd_expected[c][i].loss_event < 0)
              fwd_expected[c][i].loss_event = index;
            foreach (rev_expected[c][i])
              if (rev_expected[c][i].loss_event < 0 && rev_expected[c][i].position >= rev_position - 300)
                rev_expected[c][i].loss_event = index;
          end
          // Each reset may use up to four numbers of a bundle. The allowance adds up over
          // resets that pass before the bundle's next packet, which clears it.
          for (int b = 0; b < CONNS; b++) seq_slack[b] += 4;
        end
        default: e.budget_bytes = 0;
      endcase
      events.push_back(e);
      return index;
    endfunction

    function void reset_end(string domain, realtime t);
      domain_in_reset[domain] = 0;
      if (domain == "core") counted_after = t;
      for (int i = events.size() - 1; i >= 0; i--)
        if (events[i].domain == domain) begin
          events[i].stop = t;
          break;
        end
    endfunction

    // true when t lies in a reset of one of the domains, or up to after_ns past its end
    function bit near_reset(realtime t, realtime after_ns, bit of_core, bit of_cell, bit of_pkt,
                            bit of_ring);
      foreach (events[i]) begin
        reset_event e;
        e = events[i];
        if (!((of_core && e.domain == "core") || (of_cell && e.domain == "cell") ||
              (of_pkt && e.domain == "pkt") || (of_ring && e.domain == "ring"))) continue;
        if (t >= e.start && t <= e.stop + after_ns) return 1;
      end
      return 0;
    endfunction

    // true when a reset of the domain started while the span was open, or up to lead_ns before
    function bit reset_during(string domain, realtime first, realtime last, realtime lead_ns);
      foreach (events[i])
        if (events[i].domain == domain && events[i].start <= last &&
            events[i].start + lead_ns >= first) return 1;
      return 0;
    endfunction

    // END OF RUN
    function int outstanding();
      int n;
      n = 0;
      for (int c = 0; c < CONNS; c++) begin
        foreach (fwd_expected[c][i]) if (!fwd_expected[c][i].either && fwd_expected[c][i].loss_event < 0) n++;
        foreach (rev_expected[c][i]) if (!rev_expected[c][i].either && rev_expected[c][i].loss_event < 0) n++;
      end
      return n;
    endfunction

    function void final_check();
      for (int c = 0; c < CONNS; c++) begin
        while (fwd_expected[c].size() > 0) begin
          minicell m;
          m = fwd_expected[c].pop_front();
          if (lossable(m, "forward")) fwd_lost++;
          else fail($sformatf("forward: conn %0d minicell %s never arrived (done at %0.1f ns)", c,
                              hex_octets(m.data, 6), m.t_done));
        end
        while (rev_expected[c].size() > 0) begin
          minicell m;
          m = rev_expected[c].pop_front();
          if (lossable(m, "reverse")) rev_lost++;
          else fail($sformatf("reverse: conn %0d minicell %s never arrived (done at %0.1f ns)", c,
                              hex_octets(m.data, 6), m.t_done));
        end
      end
      foreach (events[i])
        if (events[i].lost_items > 0)
          note($sformatf("%s reset at %0.1f ns took %0d minicells (%0d bytes)", events[i].domain,
                         events[i].start, events[i].lost_items, events[i].lost_bytes));
    endfunction
  endclass

  amux_scoreboard sb;

endpackage
