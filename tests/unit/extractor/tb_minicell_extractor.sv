// Unit testbench of the minicell extractor against a byte-level model of the CPS receiver.
`timescale 1ns/1ps
module tb_minicell_extractor;

  typedef bit [7:0] octets_t[$];

  localparam int PAD = -1;              // stream marker: pad the rest of the cell
  localparam int CONNS = 64;

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        fifo_valid = 1'b0;
  logic        fifo_ready;
  logic [31:0] fifo_data = '0;
  logic        fifo_first = 1'b0;
  logic [5:0]  fifo_conn = '0;
  logic        fifo_xrst = 1'b0;
  logic        pms_p0_en;
  logic        pms_p0_we;
  logic [3:0]  pms_p0_wmask;
  logic [9:0]  pms_p0_addr;
  logic [31:0] pms_p0_wdata;
  logic [31:0] pms_p0_rdata;
  logic        pms_p1_en;
  logic [9:0]  pms_p1_addr;
  logic [31:0] pms_p1_rdata;
  logic        mc_valid;
  logic        mc_ready;
  logic [31:0] mc_data;
  logic        mc_first;
  logic        mc_last;
  logic [5:0]  mc_len;
  logic [5:0]  mc_conn;
  logic [5:0]  mc_bundle;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  minicell_extractor u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tick         (1'b0),
    .scan_en      (1'b0),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_data    (fifo_data),
    .fifo_first   (fifo_first),
    .fifo_conn    (fifo_conn),
    .fifo_xrst    (fifo_xrst),
    .pms_p0_en    (pms_p0_en),
    .pms_p0_we    (pms_p0_we),
    .pms_p0_wmask (pms_p0_wmask),
    .pms_p0_addr  (pms_p0_addr),
    .pms_p0_wdata (pms_p0_wdata),
    .pms_p0_rdata (pms_p0_rdata),
    .pms_p1_en    (pms_p1_en),
    .pms_p1_addr  (pms_p1_addr),
    .pms_p1_rdata (pms_p1_rdata),
    .mc_valid     (mc_valid),
    .mc_ready     (mc_ready),
    .mc_data      (mc_data),
    .mc_first     (mc_first),
    .mc_last      (mc_last),
    .mc_len       (mc_len),
    .mc_conn      (mc_conn),
    .mc_bundle    (mc_bundle),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  sram_bank #(.MACROS(2)) u_pms (
    .clk      (clk),
    .p0_en    (pms_p0_en),
    .p0_we    (pms_p0_we),
    .p0_wmask (pms_p0_wmask),
    .p0_addr  (pms_p0_addr),
    .p0_wdata (pms_p0_wdata),
    .p0_rdata (pms_p0_rdata),
    .p1_en    (pms_p1_en),
    .p1_addr  (pms_p1_addr),
    .p1_rdata (pms_p1_rdata)
  );

  // CPS HEADER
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

  function automatic bit header_ok(bit [7:0] b0, bit [7:0] b1, bit [7:0] b2);
    return (b1[7:2] <= 6'd44) && (hec5(b0, b1[7:2], {b1[1:0], b2[7:5]}) == b2[4:0]);
  endfunction

  function automatic bit [7:0] make_stf(bit [5:0] osf, bit sn);
    return {osf, sn, ~(^{osf, sn})};
  endfunction

  // CPS TRANSMITTER
  // Minicells are queued as one byte stream per connection and cut into cells as a
  // far-end transmitter does. A PAD marker ends a cell early with padding.
  class cps_tx;
    int conn;
    bit sn;
    octets_t stream;
    int bounds[$];
    int head_sent;
    int made;

    function new(int c);
      conn = c;
    endfunction

    function void add(int len, bit bad_hec = 0, int li_value = -1);
      bit [7:0] cid;
      bit [5:0] li;
      bit [4:0] uui;
      bit [4:0] hec;
      li = (li_value >= 0) ? 6'(li_value) : 6'(len - 4);
      cid = 8'($urandom_range(255, 1));
      uui = 5'($urandom);
      hec = hec5(cid, li, uui);
      if (bad_hec) hec = hec ^ (5'd1 << $urandom_range(4, 0));
      stream.push_back(cid);
      stream.push_back({li, uui[4:3]});
      stream.push_back({uui[2:0], hec});
      for (int i = 3; i < int'(li) + 4; i++) begin
        case (i)
          3: stream.push_back(8'(conn));
          4: stream.push_back(8'(made));
          default: stream.push_back(8'($urandom));
        endcase
      end
      bounds.push_back(int'(li) + 4);
      made++;
    endfunction

    function void pad();
      bounds.push_back(PAD);
    endfunction

    function int pending();
      return stream.size();
    endfunction

    function void next_cell(ref bit [7:0] p[48]);
      int cont;
      int pos;
      cont = (head_sent > 0) ? bounds[0] - head_sent : 0;
      p[0] = make_stf(6'((cont > 47) ? 47 : cont), sn);
      sn = ~sn;
      pos = 1;
      while (pos < 48 && bounds.size() > 0) begin
        int left;
        int take;
        if (bounds[0] == PAD) begin
          void'(bounds.pop_front());
          if (pos > 1) break;
          continue;
        end
        left = bounds[0] - head_sent;
        take = (left < 48 - pos) ? left : 48 - pos;
        for (int i = 0; i < take; i++) p[pos + i] = stream.pop_front();
        pos += take;
        if (take == left) begin
          void'(bounds.pop_front());
          head_sent = 0;
        end else begin
          head_sent += take;
        end
      end
      for (int i = pos; i < 48; i++) p[i] = 8'h00;
    endfunction
  endclass

  // RECEIVER MODEL
  // Per-cell rules of the extractor, applied when a cell is handed to the FIFO port.
  localparam int CNT_CELLS_IN = 0;
  localparam int CNT_DROPPED = 1;
  localparam int CNT_STF = 2;
  localparam int CNT_SN = 3;
  localparam int CNT_OSF = 4;
  localparam int CNT_HDR = 5;
  localparam int CNT_MC_OUT = 6;

  class cps_rx;
    bit valid[CONNS];
    bit sync[CONNS];
    bit sn_last[CONNS];
    octets_t held[CONNS];
    int counts[7];
    octets_t out[$];
    int out_end[$];

    function void invalidate(int c);
      valid[c] = 0;
      sync[c] = 0;
      held[c].delete();
    endfunction

    function void emit(octets_t m, int last);
      out.push_back(m);
      out_end.push_back(last);
      counts[CNT_MC_OUT]++;
    endfunction

    function void process(int c, bit [7:0] p[48], bit enabled);
      bit [7:0] stf;
      bit [5:0] osf;
      bit sn;
      int pos;
      bit bad;
      out.delete();
      out_end.delete();
      counts[CNT_CELLS_IN]++;
      if (!enabled) begin
        counts[CNT_DROPPED]++;
        return;
      end
      stf = p[0];
      osf = stf[7:2];
      sn = stf[1];
      if (!(^stf) || osf > 6'd47) begin
        counts[CNT_STF]++;
        invalidate(c);
        return;
      end
      if (valid[c] && sync[c] && sn == sn_last[c]) begin
        counts[CNT_SN]++;
        held[c].delete();
      end
      pos = -1;
      bad = 0;
      if (held[c].size() > 0) begin
        int h;
        int total;
        int rest;
        int wanted;
        h = held[c].size();
        total = (h >= 2) ? int'(held[c][1][7:2]) + 4 : int'(p[1][7:2]) + 4;
        rest = total - h;
        wanted = (rest > 47) ? 47 : rest;
        if (int'(osf) != wanted) begin
          counts[CNT_OSF]++;
          held[c].delete();
        end else begin
          for (int i = 1; i <= wanted; i++) begin
            held[c].push_back(p[i]);
            if (held[c].size() == 3 && h < 3) begin
              if (!header_ok(held[c][0], held[c][1], held[c][2])) begin
                bad = 1;
                break;
              end
            end
          end
          if (bad) begin
            counts[CNT_HDR]++;
            held[c].delete();
            pos = 48;
          end else if (rest <= 47) begin
            emit(held[c], rest);
            held[c].delete();
            pos = 1 + rest;
          end else begin
            pos = 48;
          end
        end
      end
      if (pos < 0) pos = (osf == 6'd47) ? 48 : 1 + int'(osf);
      while (pos < 48 && !bad) begin
        if (p[pos] == 8'h00) break;
        if (pos + 3 <= 48) begin
          int total;
          if (!header_ok(p[pos], p[pos + 1], p[pos + 2])) begin
            counts[CNT_HDR]++;
            bad = 1;
            break;
          end
          total = int'(p[pos + 1][7:2]) + 4;
          if (pos + total <= 48) begin
            octets_t m;
            for (int i = 0; i < total; i++) m.push_back(p[pos + i]);
            emit(m, pos + total - 1);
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
      sync[c] = !bad;
      valid[c] = 1;
    endfunction
  endclass

  // EXPECTED MINICELLS
  class expected_mc;
    octets_t data;
    int bundle;
    int serial;
    bit optional;
  endclass

  cps_tx tx[CONNS];
  cps_rx rx;
  expected_mc expected[CONNS][$];
  bit conn_enabled[CONNS];
  int conn_bundle[CONNS];
  int delivered = 0;
  int optional_lost = 0;
  int cells_sent = 0;

  // FIFO PORT DRIVER
  typedef struct packed {
    logic        first;
    logic [5:0]  conn;
    logic [31:0] data;
  } fifo_word_t;

  fifo_word_t fifo_queue[$];
  int  gap_max = 0;
  int  gap_left = 0;
  bit  feed_hold = 0;

  always @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      void'(fifo_queue.pop_front());
    end
    if (gap_left > 0) gap_left <= gap_left - 1;
  end

  // Words of one cell follow each other without gaps, as the FIFO gives them.
  always @(negedge clk) begin
    if (!feed_hold && fifo_queue.size() > 0 && !fifo_xrst
        && (!fifo_queue[0].first || gap_left == 0 || fifo_valid)) begin
      fifo_valid <= 1'b1;
      fifo_first <= fifo_queue[0].first;
      fifo_conn <= fifo_queue[0].conn;
      fifo_data <= fifo_queue[0].data;
    end else begin
      fifo_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fifo_valid && fifo_ready && fifo_first && gap_max > 0) gap_left <= $urandom_range(gap_max, 0);
  end

  // Queue one cell at the port and record what the model expects from it.
  task automatic send_cell(int c, bit [7:0] p[48]);
    fifo_word_t w;
    w.first = 1'b1;
    w.conn = 6'(c);
    w.data = $urandom;
    fifo_queue.push_back(w);
    for (int k = 0; k < 12; k++) begin
      w.first = 1'b0;
      w.data = {p[4 * k], p[4 * k + 1], p[4 * k + 2], p[4 * k + 3]};
      fifo_queue.push_back(w);
    end
    rx.process(c, p, conn_enabled[c]);
    foreach (rx.out[i]) begin
      expected_mc m;
      m = new;
      m.data = rx.out[i];
      m.bundle = conn_bundle[c];
      m.serial = cells_sent;
      m.optional = 0;
      expected[c].push_back(m);
    end
    cells_sent++;
  endtask

  task automatic fill(int c, int min_len = 4, int max_len = 48, int error_rate = 0);
    while (tx[c].pending() < 96) begin
      int kind;
      kind = $urandom_range(999, 0);
      if (kind < error_rate) tx[c].add($urandom_range(max_len, min_len), 1);
      else if (kind < 2 * error_rate) tx[c].add(4, 0, $urandom_range(63, 45));
      else if (kind < 4 * error_rate) tx[c].pad();
      tx[c].add($urandom_range(max_len, min_len));
    end
  endtask

  // One cell of a connection, with the given fault applied to it.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_PARITY = 1;
  localparam int FAULT_LOST = 2;
  localparam int FAULT_OFFSET = 3;

  task automatic cell_of(int c, int fault = FAULT_NONE);
    bit [7:0] p[48];
    tx[c].next_cell(p);
    case (fault)
      FAULT_PARITY: p[0] = p[0] ^ 8'h01;
      FAULT_LOST: return;
      FAULT_OFFSET: p[0] = make_stf(6'($urandom_range(47, 0)), p[0][1]);
      default: ;
    endcase
    send_cell(c, p);
  endtask

  // MINICELL MONITOR
  octets_t     got;
  int          got_len;
  int          got_conn;
  logic        hold_valid = 1'b0;
  logic [31:0] hold_data;
  logic [5:0]  hold_len;
  logic [5:0]  hold_conn;
  logic        hold_first;
  logic        hold_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hold_valid && !(mc_valid && mc_data == hold_data && mc_len == hold_len
                          && mc_conn == hold_conn && mc_first == hold_first && mc_last == hold_last))
        fail("minicell word changed before it was taken");
      hold_valid <= mc_valid && !mc_ready;
      hold_data <= mc_data;
      hold_len <= mc_len;
      hold_conn <= mc_conn;
      hold_first <= mc_first;
      hold_last <= mc_last;
      if (mc_valid && mc_ready) begin
        int bytes_here;
        if (mc_first != (got.size() == 0)) fail("mc_first does not mark the first word");
        if (got.size() == 0) begin
          got_len = int'(mc_len);
          got_conn = int'(mc_conn);
          if (got_len < 4 || got_len > 48) fail($sformatf("mc_len %0d out of range", got_len));
        end else if (int'(mc_len) != got_len || int'(mc_conn) != got_conn) begin
          fail("mc_len or mc_conn changed inside a minicell");
        end
        bytes_here = got_len - got.size();
        if (bytes_here > 4) bytes_here = 4;
        for (int j = 0; j < 4; j++) begin
          if (j < bytes_here) got.push_back(mc_data[31 - 8 * j -: 8]);
          else if (mc_data[31 - 8 * j -: 8] != 8'd0) fail("unused lane of the last word is not zero");
        end
        if (mc_last != (got.size() >= got_len)) fail("mc_last does not mark the last word");
        if (mc_last) begin
          observe(got_conn, int'(mc_bundle), got);
          got.delete();
        end
      end
    end
  end

  function automatic bit same(octets_t a, octets_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic void observe(int c, int bundle, octets_t m);
    int found;
    found = -1;
    foreach (expected[c][i]) begin
      if (same(expected[c][i].data, m)) begin
        found = i;
        break;
      end
      if (!expected[c][i].optional) break;
    end
    if (found < 0) begin
      fail($sformatf("conn %0d: unexpected minicell of %0d bytes (%0d expected next)", c, m.size(),
                     expected[c].size() > 0 ? expected[c][0].data.size() : 0));
      return;
    end
    for (int i = 0; i < found; i++) begin
      void'(expected[c].pop_front());
      optional_lost++;
    end
    if (expected[c][0].bundle != bundle) fail($sformatf("conn %0d: minicell in bundle %0d, not %0d",
                                                     c, bundle, expected[c][0].bundle));
    void'(expected[c].pop_front());
    delivered++;
  endfunction

  // CONFIGURATION PORT
  task automatic cfg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    wait_cycles = 1;
    while (!cfg_ack) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles > 8) fail($sformatf("cfg_ack after %0d cycles", wait_cycles));
    rdata = cfg_rdata;
    @(negedge clk);
    if (cfg_ack) fail("cfg_ack longer than one cycle");
  endtask

  task automatic set_conn(int c, bit enable, int bundle);
    bit [31:0] unused;
    cfg_access(1, 12'(c), {enable, 25'd0, 6'(bundle)}, unused);
    conn_enabled[c] = enable;
    conn_bundle[c] = bundle;
    rx.invalidate(c);
  endtask

  task automatic check_counters();
    bit [31:0] value;
    for (int k = 0; k < 7; k++) begin
      cfg_access(0, 12'h100 + 12'(k), 0, value);
      if (value != 32'(rx.counts[k]))
        fail($sformatf("counter 0x%03x reads %0d, model %0d", 12'h100 + k, value, rx.counts[k]));
    end
  endtask

  // Wait until every queued word is taken and the unit is idle.
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (fifo_queue.size() == 0 && !mc_valid && !u_dut.d_valid && !u_dut.s_valid && !u_dut.u_parser.p0_valid
          && !u_dut.stage_valid && !u_dut.save_active)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic check_all_delivered(string phase);
    for (int c = 0; c < CONNS; c++) begin
      while (expected[c].size() > 0) begin
        if (!expected[c][0].optional)
          fail($sformatf("%s: conn %0d minicell of %0d bytes never arrived", phase, c,
                         expected[c][0].data.size()));
        else optional_lost++;
        void'(expected[c].pop_front());
      end
    end
  endtask

  // PIPELINE CHECKS
  // Every taken header reads its state word on port 1 in the same cycle, and its first
  // payload word enters the parser at most three cycles later unless the pipeline stalled.
  longint header_cycle = -1;
  bit     header_stalled = 0;
  bit     header_enabled = 0;
  int     start_latency_max = 0;
  int     start_checked = 0;
  bit     strict_stream = 0;
  int     strict_cycles = 0;
  int     reclaims = 0;
  int     late_reclaims = 0;
  int     reloads = 0;
  int     live_cells = 0;

  always @(posedge clk) begin
    if (rst_n && !fifo_xrst) begin
      if (fifo_valid && fifo_ready && fifo_first) begin
        if (!(pms_p1_en && pms_p1_addr == {fifo_conn, 4'd0}))
          fail("taken header did not read its state word");
        header_cycle <= cycle;
        header_stalled <= 0;
        header_enabled <= conn_enabled[fifo_conn];
      end else if (u_dut.stall) begin
        header_stalled <= 1;
      end
      if (u_dut.advance && u_dut.s_load && u_dut.s_first) begin
        int latency;
        latency = int'(cycle - header_cycle);
        if (!header_enabled) fail($sformatf("first word of a disabled cell entered the parser (pend conn %0d, header at %0d)", u_dut.pend_conn, header_cycle));
        if (!header_stalled) begin
          start_checked++;
          if (latency > start_latency_max) start_latency_max = latency;
          if (latency > 3) fail($sformatf("first payload word entered the parser %0d cycles after its header", latency));
        end
        if (u_dut.pend_source == 2'd1) live_cells++;
      end
      if (pms_p0_en && pms_p1_en && pms_p0_addr == pms_p1_addr)
        fail("read and write of one store address in one cycle");
      if (u_dut.reclaim) reclaims++;
      if (u_dut.reclaim_wanted && !u_dut.save_active) late_reclaims++;
      if (u_dut.u_assembly.rl_alloc && u_dut.u_assembly.b_go)
        fail("a reload and a new minicell took a buffer in one cycle");
      if (u_dut.u_assembly.reload_start) begin
        reloads++;
        if (u_dut.u_assembly.rl_active) fail("reload started while another is active");
      end
      if (u_dut.u_assembly.save_start && u_dut.u_assembly.save_active && !u_dut.u_assembly.save_last)
        fail("save started while another is busy");
      if (strict_stream && fifo_valid) begin
        strict_cycles++;
        if (!fifo_ready)
          fail($sformatf("back-to-back cells of one connection were stalled (reload %b, save %b, buffer %b, status %0d %0d)",
                         u_dut.u_assembly.wait_reload, u_dut.u_assembly.wait_save,
                         u_dut.u_assembly.seg_b_valid & ~u_dut.u_assembly.any_free,
                         u_dut.u_assembly.status[0], u_dut.u_assembly.status[1]));
      end
    end
  end

  // STIMULUS
  // Registers behind clock gates see only the falling edge of the reset, so it must have one.
  task automatic reset_unit();
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    rx = new;
    for (int c = 0; c < CONNS; c++) begin
      conn_enabled[c] = 0;
      conn_bundle[c] = 0;
    end
  endtask

  task automatic crossing_reset(int words_before);
    int cut_serial;
    // let part of the cell through, then reset the crossing
    feed_hold = 0;
    while (fifo_queue.size() > 13 - words_before) @(posedge clk);
    feed_hold = 1;
    @(negedge clk);
    fifo_xrst = 1'b1;
    repeat ($urandom_range(6, 2)) @(negedge clk);
    fifo_xrst = 1'b0;
    // the FIFO lost the rest of the cell, and some stray words arrive before the next start
    while (fifo_queue.size() > 0 && !fifo_queue[0].first) void'(fifo_queue.pop_front());
    cut_serial = cells_sent - 1;
    for (int c = 0; c < CONNS; c++) begin
      foreach (expected[c][i]) if (expected[c][i].serial >= cut_serial - 3) expected[c][i].optional = 1;
      rx.invalidate(c);
    end
    begin
      fifo_word_t w;
      w.first = 1'b0;
      w.conn = 6'd0;
      repeat ($urandom_range(3, 0)) begin
        w.data = $urandom;
        fifo_queue.push_front(w);
      end
    end
    feed_hold = 0;
  endtask

  int seed = 1;
  bit random_ready = 0;

  // back-pressure from the bundle multiplexer
  always @(negedge clk) begin
    if (random_ready) mc_ready = $urandom_range(99, 0) < 75;
    else mc_ready = 1'b1;
  end
  longint t_start;
  int sustained_cells;

  initial begin
    bit [7:0] p[48];
    bit [31:0] value;
    int a_conn;
    int b_conn;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CONNS; c++) tx[c] = new(c);
    // the store starts with random contents, which only the valid bits keep out
    for (int i = 0; i < 512; i++) begin
      u_pms.g_ram[0].u_ram.u_macro.mem[i] = $urandom;
      u_pms.g_ram[1].u_ram.u_macro.mem[i] = $urandom;
    end
    reset_unit();
    for (int c = 0; c < 40; c++) set_conn(c, 1, c % 32);

    // A, B, A: the save of A's 47-byte partial minicell is still in flight when A returns
    $display("phase: save in flight");
    a_conn = 5;
    b_conn = 9;
    tx[a_conn].add(48);
    tx[a_conn].add(20);
    tx[a_conn].add(30);
    cell_of(a_conn);
    tx[b_conn].pad();
    cell_of(b_conn);
    cell_of(a_conn);
    drain();
    if (reclaims == 0) fail("a header was never served from the save in flight");
    // A, B, A again with a partial minicell on B, then A, C, A after the save finished
    tx[a_conn].add(48);
    tx[a_conn].add(44);
    tx[b_conn].add(46);
    tx[b_conn].add(48);
    cell_of(a_conn);
    cell_of(b_conn);
    cell_of(a_conn);
    cell_of(b_conn);
    cell_of(a_conn);
    for (int i = 0; i < 8; i++) begin
      fill(a_conn);
      fill(b_conn);
      fill(11);
      cell_of(a_conn);
      cell_of(11);
      cell_of(a_conn);
      cell_of(b_conn);
    end
    drain();
    check_all_delivered("save in flight");

    // Header faults in every lane, and in headers cut by the cell boundary after one or two bytes.
    $display("phase: header faults");
    for (int fault = 0; fault < 2; fault++) begin
      for (int lead = 4; lead <= 9; lead++) begin
        int lead_len;
        lead_len = (lead <= 7) ? lead : lead + 37;
        tx[14].pad();
        tx[14].add(lead_len);
        if (fault == 0) tx[14].add(20, 1);
        else tx[14].add(4, 0, 45 + lead);
        tx[14].add(12);
        tx[14].pad();
        while (tx[14].bounds.size() > 0) cell_of(14);
      end
    end
    drain();
    check_all_delivered("header faults");
    if (rx.counts[CNT_HDR] < 12) fail($sformatf("only %0d header faults seen", rx.counts[CNT_HDR]));

    // Back-to-back cells of one connection: long minicells carried across every boundary.
    $display("phase: back to back");
    // one cell first, so the save of the previous connection is over when the run starts
    tx[12].pad();
    cell_of(12);
    drain();
    for (int i = 0; i < 20; i++) begin
      tx[12].add(40);
      tx[12].add(30);
      tx[12].pad();
    end
    feed_hold = 1;
    for (int i = 0; i < 40; i++) cell_of(12);
    @(negedge clk);
    strict_stream = 1;
    feed_hold = 0;
    while (fifo_queue.size() > 0) @(posedge clk);
    strict_stream = 0;
    drain();
    check_all_delivered("back to back");
    if (strict_cycles < 40 * 13) fail("back-to-back run too short");

    // Random traffic on many connections, with faults and back-pressure.
    $display("phase: random traffic");
    gap_max = 3;
    random_ready = 1;
    for (int i = 0; i < 600; i++) begin
      int c;
      int fault;
      c = $urandom_range(99, 0) < 30 ? $urandom_range(3, 0) : $urandom_range(39, 0);
      fill(c, 4, 48, 15);
      fault = $urandom_range(99, 0);
      if (fault < 3) cell_of(c, FAULT_PARITY);
      else if (fault < 6) cell_of(c, FAULT_LOST);
      else if (fault < 8) cell_of(c, FAULT_OFFSET);
      else cell_of(c);
      if ($urandom_range(9, 0) == 0) cell_of(40 + $urandom_range(5, 0));
      while (fifo_queue.size() > 60) @(posedge clk);
    end
    while (fifo_queue.size() > 0) @(posedge clk);
    random_ready = 0;
    mc_ready = 1'b1;
    drain();
    check_all_delivered("random traffic");
    gap_max = 0;

    // Disable and enable connections that hold a partial minicell.
    $display("phase: configuration");
    for (int i = 0; i < 6; i++) begin
      int c;
      c = 20 + i;
      do begin
        fill(c, 30, 48);
        cell_of(c);
      end while (rx.held[c].size() == 0);
      drain();
      if (i % 2 == 0) begin
        set_conn(c, 0, c);
        cell_of(c);
        cell_of(c);
        drain();
      end
      set_conn(c, 1, 33 + i);
      fill(c, 30, 48);
      cell_of(c);
      cell_of(c);
      cell_of(c);
      drain();
    end
    // the same while other connections keep the pipeline busy, written between cells
    for (int i = 0; i < 6; i++) begin
      int c;
      c = 30 + i;
      fill(c, 30, 48);
      fill(2);
      cell_of(c);
      cell_of(2);
      cell_of(c);
      drain();
      set_conn(c, 1, c);
      fill(c, 30, 48);
      cell_of(c);
      cell_of(2);
      cell_of(c);
    end
    drain();
    check_all_delivered("configuration");
    check_counters();

    // Crossing resets in the middle of cells.
    $display("phase: crossing reset");
    for (int i = 0; i < 12; i++) begin
      feed_hold = 1;
      for (int k = 0; k < 6; k++) begin
        int c;
        c = $urandom_range(7, 0);
        fill(c);
        cell_of(c);
      end
      crossing_reset($urandom_range(12, 1));
      for (int k = 0; k < 6; k++) begin
        int c;
        c = $urandom_range(7, 0);
        fill(c);
        cell_of(c);
      end
      drain();
    end
    check_all_delivered("crossing reset");
    cfg_access(0, 12'h106, 0, value);
    if (value != 32'(delivered)) fail($sformatf("MINICELLS_OUT reads %0d, %0d delivered", value, delivered));

    // Sustained load: every cell changes connection, so each one saves and reloads.
    $display("phase: sustained");
    feed_hold = 1;
    for (int i = 0; i < 256; i++) begin
      int c;
      c = i % 32;
      fill(c, 4, 16);
      cell_of(c);
    end
    sustained_cells = 256;
    @(negedge clk);
    t_start = cycle;
    feed_hold = 0;
    while (fifo_queue.size() > 0) @(posedge clk);
    $display("FIGURE extractor_cycles_per_cell %0.1f (small minicells, a save and a reload every cell)",
             real'(cycle - t_start) / sustained_cells);
    drain();
    check_all_delivered("sustained");

    $display("checked: %0d minicells delivered, %0d optional ones lost, %0d cells, %0d served from the save (%0d just after it ended), %0d reloads, %0d live, start latency max %0d over %0d cells",
             delivered, optional_lost, cells_sent, reclaims, late_reclaims, reloads, live_cells, start_latency_max, start_checked);
    if (reloads == 0) fail("no reload from the store");
    if (live_cells == 0) fail("no cell used the live state");
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
