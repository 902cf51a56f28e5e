module rules_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import amux_ref_pkg::*;

  localparam real CELL_PERIOD   = 25.72;
  localparam real PKT_PERIOD    = 16.0;
  localparam real RING_PERIOD   = 40.0;
  localparam real CORE_RESET_NS = 320.0;
  localparam real CELL_RESET_NS = 206.0;
  localparam real PKT_RESET_NS  = 128.0;
  localparam real RING_RESET_NS = 320.0;
  localparam int  STREAM_CLOCKS = 300;
  localparam real PATH_NS       = 600.0;    // bundle close to pkt_out

  // CLOCKS AND RESETS
  real core_period = 12.0;
  real period[4];
  real phase[4];
  int  offset_ppm[4];
  realtime clocks_start = 0;
  bit clocks_on = 0;

  logic clk_core = 1'b0;
  logic clk_cell = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cell_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // Each edge is placed from the start time, not from the previous edge, so that an offset of a
  // fraction of a picosecond per half period still adds up over the run.
  initial begin
    longint n = 0;
    wait (clocks_on);
    forever begin
      n++;
      #(clocks_start + phase[0] + n * period[0] / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    longint n = 0;
    wait (clocks_on);
    forever begin
      n++;
      #(clocks_start + phase[1] + n * period[1] / 2.0 - $realtime);
      clk_cell = ~clk_cell;
    end
  end

  initial begin
    longint n = 0;
    wait (clocks_on);
    forever begin
      n++;
      #(clocks_start + phase[2] + n * period[2] / 2.0 - $realtime);
      clk_pkt = ~clk_pkt;
    end
  end

  initial begin
    longint n = 0;
    wait (clocks_on);
    forever begin
      n++;
      #(clocks_start + phase[3] + n * period[3] / 2.0 - $realtime);
      clk_ring = ~clk_ring;
    end
  end

  // DESIGN
  logic        cell_in_valid;
  logic        cell_in_ready;
  logic [15:0] cell_in_data;
  logic        cell_in_soc;
  logic [5:0]  cell_in_conn;
  logic        cell_out_valid;
  logic        cell_out_ready;
  logic [15:0] cell_out_data;
  logic        cell_out_soc;
  logic [5:0]  cell_out_conn;
  logic        pkt_out_valid;
  logic        pkt_out_ready;
  logic [15:0] pkt_out_data;
  logic        pkt_out_sop;
  logic        pkt_out_eop;
  logic        pkt_out_odd;
  logic        pkt_in_valid;
  logic        pkt_in_ready;
  logic [15:0] pkt_in_data;
  logic        pkt_in_sop;
  logic        pkt_in_eop;
  logic        pkt_in_odd;
  logic        ring_in_valid;
  logic        ring_in_sof;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [7:0]  ring_out_data;
  logic [9:0]  scan_out;

  amux dut (
    .clk_core       (clk_core),
    .clk_cell       (clk_cell),
    .clk_pkt        (clk_pkt),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_cell_n     (rst_cell_n),
    .rst_pkt_n      (rst_pkt_n),
    .rst_ring_n     (rst_ring_n),
    .cell_in_valid  (cell_in_valid),
    .cell_in_ready  (cell_in_ready),
    .cell_in_data   (cell_in_data),
    .cell_in_soc    (cell_in_soc),
    .cell_in_conn   (cell_in_conn),
    .cell_out_valid (cell_out_valid),
    .cell_out_ready (cell_out_ready),
    .cell_out_data  (cell_out_data),
    .cell_out_soc   (cell_out_soc),
    .cell_out_conn  (cell_out_conn),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_sop    (pkt_out_sop),
    .pkt_out_eop    (pkt_out_eop),
    .pkt_out_odd    (pkt_out_odd),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_sop     (pkt_in_sop),
    .pkt_in_eop     (pkt_in_eop),
    .pkt_in_odd     (pkt_in_odd),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // NEIGHBORS
  cell_source u_cell_in (
    .clk        (clk_cell),
    .rst_cell_n (rst_cell_n),
    .rst_core_n (rst_core_n),
    .ready      (cell_in_ready),
    .valid      (cell_in_valid),
    .data       (cell_in_data),
    .soc        (cell_in_soc),
    .conn       (cell_in_conn)
  );

  cell_sink u_cell_out (
    .clk        (clk_cell),
    .rst_cell_n (rst_cell_n),
    .rst_core_n (rst_core_n),
    .valid      (cell_out_valid),
    .data       (cell_out_data),
    .soc        (cell_out_soc),
    .conn       (cell_out_conn),
    .ready      (cell_out_ready)
  );

  pkt_source u_pkt_in (
    .clk        (clk_pkt),
    .rst_pkt_n  (rst_pkt_n),
    .rst_core_n (rst_core_n),
    .ready      (pkt_in_ready),
    .valid      (pkt_in_valid),
    .data       (pkt_in_data),
    .sop        (pkt_in_sop),
    .eop        (pkt_in_eop),
    .odd        (pkt_in_odd)
  );

  pkt_sink u_pkt_out (
    .clk       (clk_pkt),
    .rst_pkt_n (rst_pkt_n),
    .valid     (pkt_out_valid),
    .data      (pkt_out_data),
    .sop       (pkt_out_sop),
    .eop       (pkt_out_eop),
    .odd       (pkt_out_odd),
    .ready     (pkt_out_ready)
  );

  ring_master u_ring (
    .clk        (clk_ring),
    .rst_ring_n (rst_ring_n),
    .out_valid  (ring_in_valid),
    .out_sof    (ring_in_sof),
    .out_data   (ring_in_data),
    .in_valid   (ring_out_valid),
    .in_sof     (ring_out_sof),
    .in_data    (ring_out_data)
  );

  // RUN SETTINGS
  string test_name;
  int seed = 1;
  stream_random clock_random;
  realtime tick_ns;

  // RING ACCESS
  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    ring_frame f;
    f = new(8'h01, 8'h01, address, data);
    u_ring.access(f);
    if (f.status != 8'h01)
      sb.fail($sformatf("write of %08x to %04x returned status %02x", data, address, f.status));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    ring_frame f;
    f = new(8'h02, 8'h01, address, 32'hA5A5_5A5A);
    u_ring.access(f);
    if (f.status != 8'h01) sb.fail($sformatf("read of %04x returned status %02x", address, f.status));
    data = f.rdata;
  endtask

  function automatic void post_write(bit [15:0] address, bit [31:0] data);
    ring_frame f;
    f = new(8'h01, 8'h01, address, data);
    u_ring.post(f);
  endfunction

  // the crossing refuses core accesses with 0x02 until its handshake is over
  task automatic wait_core_ready();
    ring_frame f;
    u_ring.refused_reset_ok = 1;
    do begin
      f = new(8'h02, 8'h01, REG_ID, 32'h0);
      u_ring.access(f);
    end while (f.status != 8'h01);
    u_ring.refused_reset_ok = 0;
    if (f.rdata != ID_VALUE) sb.fail($sformatf("ID reads %08x", f.rdata));
  endtask

  task automatic power_up();
    realtime release_at[4];
    release_at[0] = CORE_RESET_NS + sb.test_random.range(300, 0);
    release_at[1] = CELL_RESET_NS + sb.test_random.range(300, 0);
    release_at[2] = PKT_RESET_NS + sb.test_random.range(300, 0);
    release_at[3] = RING_RESET_NS + sb.test_random.range(300, 0);
    u_ring.refused_reset_ok = 1;
    fork
      begin
        #(release_at[0]);
        rst_core_n = 1'b1;
      end
      begin
        #(release_at[1]);
        rst_cell_n = 1'b1;
      end
      begin
        #(release_at[2]);
        rst_pkt_n = 1'b1;
      end
      begin
        #(release_at[3]);
        rst_ring_n = 1'b1;
      end
    join
  endtask

  // TRAFFIC
  task automatic wait_reverse_idle();
    while (sb.packet_queue.size() > 0 || u_pkt_in.busy() ||
           (sb.rev_budget != 0 && sb.rev_bundles.size() > 0))
      @(negedge clk_pkt);
  endtask

  task automatic wait_delivered(input realtime limit_ns, input string what);
    realtime t_end;
    t_end = $realtime + limit_ns;
    while (sb.outstanding() > 0 && $realtime < t_end) #(250.0);
    if (sb.outstanding() > 0)
      sb.fail($sformatf("%s: %0d minicells not delivered within %0.1f ns", what, sb.outstanding(),
                        limit_ns));
  endtask

  // one entry for the packer's connection, in a bundle packet to MATCH_CFG[0]'s port
  function automatic packet_item single_entry_packet(int c, int li);
    packet_item item;
    octets_t body;
    octets_t m;
    m = sb.packer_sender[c].build(li);
    body.push_back(8'(c));
    foreach (m[j]) body.push_back(m[j]);
    item = new;
    item.data = sb.bundle_packet(0, body);
    return item;
  endfunction

  // TEST: RING_LOCAL
  int ring_trials = 0;
  int ring_bad_trials = 0;

  task automatic ring_reset();
    u_ring.flush();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    #(RING_RESET_NS + sb.test_random.range(40, 0));
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    wait_core_ready();
  endtask

  // The core frame and the RING_STATUS frame are posted together, so the master sends the
  // second one exactly gap idle cycles after the first one's B8. With status_first the core read
  // follows the RING_STATUS read, which must not make the core frame wait.
  task automatic ring_trial(input int gap, input bit core_write, input bit status_write,
                            input bit status_first, input bit [31:0] status_before,
                            inout string summary);
    ring_frame core;
    ring_frame status;
    bit [31:0] word;
    bit [31:0] value;
    string own;
    string other;
    string name;
    int errors_before;
    errors_before = sb.errors;
    word = sb.test_random.word();
    if (status_write) own = "RING_STATUS W1C write";
    else own = "RING_STATUS read";
    if (core_write) other = "template write";
    else other = "read of 0x2105";
    if (status_first) name = $sformatf("%s %0d idle cycles behind a %s", other, gap, own);
    else name = $sformatf("%s %0d idle cycles behind a %s", own, gap, other);
    if (core_write) core = new(8'h01, 8'h01, 16'h31F8, word);
    else core = new(8'h02, 8'h01, REG_MIN_FREE_PAGES, 32'hA5A5_5A5A);
    if (status_write) status = new(8'h01, 8'h01, REG_RING_STATUS, 32'h0000_0001);
    else status = new(8'h02, 8'h01, REG_RING_STATUS, 32'h5A5A_A5A5);
    u_ring.flush();
    u_ring.auto_retry = 0;
    u_ring.gap = gap;
    if (status_first) begin
      u_ring.post(status);
      u_ring.post(core);
    end else begin
      u_ring.post(core);
      u_ring.post(status);
    end
    while (!status.done || !core.done) @(negedge clk_ring);
    u_ring.gap = 7;
    u_ring.auto_retry = 1;

    // the core frame
    if (core.status != 8'h01)
      sb.fail($sformatf("%s: the core frame returned status %02x", name, core.status));
    else if (!core_write && core.rdata != 32'd128)
      sb.fail($sformatf("%s: the core read returned %08x, expected 00000080", name, core.rdata));

    // the node's own frame
    if (status.status != 8'h01)
      sb.fail($sformatf("%s: RING_STATUS frame status %02x, expected 01", name, status.status));
    else if (!status_write && status.rdata != status_before)
      sb.fail($sformatf("%s: RING_STATUS read data %08x, expected %08x", name, status.rdata,
                        status_before));

    // effects, read back with the usual spacing
    if (core_write) begin
      reg_read(16'h31F8, value);
      if (value != word)
        sb.fail($sformatf("%s: template word reads %08x, written %08x", name, value, word));
    end
    if (status_write) begin
      reg_read(REG_RING_STATUS, value);
      if (value != 32'h0)
        sb.fail($sformatf("%s: RING_STATUS reads %08x after the W1C write, expected 00000000", name, value));
    end

    // summary entry: first frame, second frame, status of the frame judged
    ring_trials++;
    if (summary.len() > 0) summary = {summary, ", "};
    if (status_write) own = "W1C";
    else if (status_before[0]) own = "read1";
    else own = "read0";
    if (core_write) other = "write";
    else other = "read";
    if (status_first) summary = {summary, $sformatf("%s/%s %02x", own, other, core.status)};
    else summary = {summary, $sformatf("%s/%s %02x", other, own, status.status)};
    if (sb.errors != errors_before) begin
      ring_bad_trials++;
      summary = {summary, "*"};
    end
    if (sb.verbose)
      sb.note($sformatf("%s: core status %02x data %08x, own status %02x data %08x", name,
                        core.status, core.rdata, status.status, status.rdata));
  endtask

  task automatic run_ring_local();
    bit [31:0] value;
    for (int gap = 0; gap <= 10; gap++) begin
      string summary;
      int bad_before;
      summary = "";
      bad_before = ring_bad_trials;

      // bit 0 set by a ring reset
      ring_reset();
      reg_read(REG_RING_STATUS, value);
      if (value != 32'h1) sb.fail($sformatf("RING_STATUS reads %08x after rst_ring_n, expected 00000001", value));
      ring_trial(gap, 1, 0, 0, 32'h1, summary);
      ring_trial(gap, 0, 0, 0, 32'h1, summary);
      ring_trial(gap, 0, 0, 1, 32'h1, summary);
      ring_trial(gap, 1, 1, 0, 32'h1, summary);
      ring_reset();
      reg_read(REG_RING_STATUS, value);
      if (value != 32'h1) sb.fail($sformatf("RING_STATUS reads %08x after rst_ring_n, expected 00000001", value));
      ring_trial(gap, 0, 1, 0, 32'h1, summary);

      // bit 0 clear
      reg_write(REG_RING_STATUS, 32'h1);
      ring_trial(gap, 1, 0, 0, 32'h0, summary);
      ring_trial(gap, 0, 0, 0, 32'h0, summary);
      ring_trial(gap, 0, 0, 1, 32'h0, summary);
      $display("FIGURE ring_local gap %0d: %s, %0d of 8 failed", gap, summary, ring_bad_trials - bad_before);
    end
    $display("FIGURE ring_local trials %0d, failed %0d, frames refused busy %0d", ring_trials,
             ring_bad_trials, u_ring.refused_busy);
    if (ring_trials != 88) sb.fail($sformatf("ring_local ran %0d of 88 trials", ring_trials));
  endtask

  // SEND ENGINE TO CELL_OUT
  // The path is taken from the generated periods, so the clocks' ppm offset is in it.
  localparam int PATH_CORE_CYCLES = 18;    // take to egress FIFO write
  localparam int PATH_CELL_CYCLES = 6;     // egress FIFO write to first beat

  function automatic real cell_path_ns();
    return PATH_CORE_CYCLES * period[0] + PATH_CELL_CYCLES * period[1];
  endfunction

  function automatic void report_cell_path(string name);
    $display("FIGURE %s path allowance %0.1f ns (%0d clk_core cycles of %0.4f ns, %0d clk_cell cycles of %0.4f ns)",
             name, cell_path_ns(), PATH_CORE_CYCLES, period[0], PATH_CELL_CYCLES, period[1]);
  endfunction

  // TEST: CU_TIMEOUT_WRITE
  // Each trial starts a timer under the timeout left by the trial before, and writes the next
  // timeout two ticks later. The window is taken from the end of the packet or cell, the latest
  // moment at which the timer can start.
  task automatic cu_trial(input int timeout, input int next_timeout);
    packet_item item;
    ring_frame f;
    int cells_before;
    realtime t0;
    realtime t1;
    realtime t_write;
    realtime low;
    realtime high;
    realtime limit;
    string name;
    name = $sformatf("CU_TIMEOUT %0d, %0d written 2 ticks later", timeout, next_timeout);
    cells_before = sb.cells_seen;
    item = single_entry_packet(0, sb.test_random.range(30, 0));
    sb.packet_queue.push_back(item);
    while (item.t_done == 0) @(negedge clk_pkt);
    t0 = item.t_done;

    #(t0 + tick_ns * 2 - $realtime);
    f = new(8'h01, 8'h01, REG_CU_TIMEOUT, 32'(next_timeout));
    u_ring.access(f);
    t_write = $realtime;
    if (f.status != 8'h01) sb.fail($sformatf("%s: the write returned %02x", name, f.status));

    low = tick_ns * (timeout - 1);
    high = tick_ns * timeout + 128 * period[0] + cell_path_ns();
    limit = tick_ns * ((timeout > next_timeout ? timeout : next_timeout) + 4) + cell_path_ns();
    while (sb.cells_seen == cells_before && $realtime < t0 + limit) #(50.0);
    if (sb.cells_seen == cells_before) begin
      $display("FIGURE %s: no cell within %0.1f ticks, window %0.2f to %0.2f ticks", name,
               limit / tick_ns, low / tick_ns, high / tick_ns);
      sb.fail($sformatf("%s: no cell within %0.0f ns", name, limit));
      return;
    end
    t1 = sb.cell_out_time[$];
    $display("FIGURE %s: padded cell %0.2f ticks after the packet, window %0.2f to %0.2f, write returned at %0.2f, %0.1f ns before the window's end",
             name, (t1 - t0) / tick_ns, low / tick_ns, high / tick_ns, (t_write - t0) / tick_ns,
             high - (t1 - t0));
    if (!sb.cell_out_padded_log[$]) sb.fail($sformatf("%s: the cell is not padded", name));
    if (t1 - t0 < low || t1 - t0 > high)
      sb.fail($sformatf("%s: cell %0.0f ns after the packet, outside %0.0f to %0.0f ns", name,
                        t1 - t0, low, high));
    #(tick_ns * 2);
    if (sb.cells_seen != cells_before + 1)
      sb.fail($sformatf("%s: %0d cells, expected 1", name, sb.cells_seen - cells_before));
  endtask

  task automatic bundle_trial(input int timeout, input int next_timeout);
    cell_item item;
    ring_frame f;
    int packets_before;
    realtime t0;
    realtime t1;
    realtime t_write;
    realtime low;
    realtime high;
    realtime limit;
    string name;
    name = $sformatf("BUNDLE_TIMEOUT %0d, %0d written 2 ticks later", timeout, next_timeout);
    packets_before = sb.packets_seen;
    sb.sender[1].add(sb.test_random.range(30, 0));
    item = sb.make_cell(1);
    sb.cell_queue.push_back(item);
    while (item.t_done == 0) @(negedge clk_cell);
    t0 = item.t_done;

    #(t0 + tick_ns * 2 - $realtime);
    f = new(8'h01, 8'h01, REG_BUNDLE_TIMEOUT, 32'(next_timeout));
    u_ring.access(f);
    t_write = $realtime;
    if (f.status != 8'h01) sb.fail($sformatf("%s: the write returned %02x", name, f.status));

    // the deadline scan visits at most MAX_BUNDLES bundles
    low = tick_ns * (timeout - 1);
    high = tick_ns * timeout + MAX_BUNDLES * period[0] + PATH_NS;
    limit = tick_ns * ((timeout > next_timeout ? timeout : next_timeout) + 4) + PATH_NS;
    while (sb.packets_seen == packets_before && $realtime < t0 + limit) #(50.0);
    if (sb.packets_seen == packets_before) begin
      $display("FIGURE %s: no packet within %0.1f ticks, window %0.2f to %0.2f ticks", name,
               limit / tick_ns, low / tick_ns, high / tick_ns);
      sb.fail($sformatf("%s: no packet within %0.0f ns", name, limit));
      return;
    end
    t1 = sb.packet_sop_time[$];
    $display("FIGURE %s: packet %0.2f ticks after the cell, window %0.2f to %0.2f, write returned at %0.2f",
             name, (t1 - t0) / tick_ns, low / tick_ns, high / tick_ns, (t_write - t0) / tick_ns);
    if (t1 - t0 < low || t1 - t0 > high)
      sb.fail($sformatf("%s: packet %0.0f ns after the cell, outside %0.0f to %0.0f ns", name,
                        t1 - t0, low, high));
    #(tick_ns * 2);
    if (sb.packets_seen != packets_before + 1)
      sb.fail($sformatf("%s: %0d packets, expected 1", name, sb.packets_seen - packets_before));
  endtask

  task automatic run_cu_timeout_write();
    // CONFIGURATION
    tick_ns = 100 * period[0];
    post_write(REG_TICK_DIV, 32'd99);
    post_write(REG_CU_TIMEOUT, 32'd4);
    post_write(REG_BUNDLE_TIMEOUT, 32'd4);
    post_write(REG_ATM_HEADER + 16'd0, sb.test_random.word());
    sb.make_template(1);
    for (int w = 0; w < 8; w++) post_write(REG_TEMPLATE + 16'(8 + w), sb.template_word[1][w]);
    u_ring.flush();
    post_write(REG_PACK_CFG + 16'd0, 32'h8000_0000);
    post_write(REG_MATCH_CFG + 16'd0, 32'h8000_5000);
    post_write(REG_BUNDLE_CFG + 16'd1, 32'h8000_0000);
    post_write(REG_CONN_CFG + 16'd1, {1'b1, 25'd0, 6'd1});
    u_ring.flush();
    report_cell_path("cu_timeout_write");

    // TRIALS
    #(tick_ns * 2);
    cu_trial(4, 40);
    cu_trial(40, 4);
    cu_trial(4, 40);
    bundle_trial(4, 40);
    bundle_trial(40, 4);
    bundle_trial(4, 40);
    wait_delivered(20000.0, "cu_timeout_write");
  endtask

  // TEST: EGRESS_RATE
  // The MAC offers 4-byte minicells faster than cell_out can carry them, so the block must hold
  // pkt_in back and keep cell_out busy in every cycle of the window. egress_rate_mixed does the
  // same on four matched ports with cell_in loaded as well, and egress_lockstep measures the rate
  // when every connection fills its cell in the same round.
  localparam real RATE_CELL_CYCLES     = 26.0;
  localparam real LOCKSTEP_CELL_CYCLES = 40.0;
  localparam int  MIXED_PORTS          = 4;

  // The four-entry pending list idled cell_out about once in 5 to 10 ms of this traffic, so the
  // windows are long.
  function automatic real rate_window_ns(string name);
    real window_ns;
    if ($value$plusargs("window_ns=%f", window_ns)) return window_ns;
    case (name)
      "egress_rate": return 3.0e6;
      "egress_random": return 1.2e6;
      "egress_rate_mixed": return 2.4e6;
      "egress_lockstep": return 400000.0;
      "cu_own_order": return 1.5e6;
      default: return 0.0;
    endcase
  endfunction

  bit rate_window = 0;
  longint window_cycles = 0;
  longint held_cycles = 0;
  longint idle_cycles = 0;
  longint idle_held_cycles = 0;
  longint pkt_window_cycles = 0;
  longint pkt_idle_cycles = 0;
  realtime idle_first = 0;
  realtime idle_last = 0;

  always @(posedge clk_cell) begin
    if (rate_window) begin
      window_cycles++;
      if (pkt_in_valid && !pkt_in_ready) held_cycles++;
      if (!cell_out_valid) begin
        if (idle_cycles == 0) idle_first = $realtime;
        idle_last = $realtime;
        idle_cycles++;
      end
      if (!cell_out_valid && pkt_in_valid && !pkt_in_ready) idle_held_cycles++;
    end
  end

  always @(posedge clk_pkt) begin
    if (rate_window) begin
      pkt_window_cycles++;
      if (!pkt_in_valid) pkt_idle_cycles++;
    end
  end

  // reverse traffic of the mixed and lockstep runs
  int rate_ports = 1;
  bit rate_in_turn = 0;
  int rate_turn = 0;
  bit rate_feed_on = 0;
  real rate_cycles_per_cell = 0;
  int rate_padded = 0;

  // 1,000 to 1,400 bytes of 4-byte minicells to one of the matched ports
  function automatic packet_item rate_packet();
    packet_item item;
    octets_t body;
    int target;
    target = sb.reverse_random.range(1400, 1000);
    while (body.size() + 5 <= target) begin
      int c;
      octets_t m;
      if (rate_in_turn) begin
        c = rate_turn;
        rate_turn = (rate_turn + 1) % CONNS;
      end else begin
        c = sb.reverse_random.range(CONNS - 1, 0);
      end
      m = sb.packer_sender[c].build(0);
      body.push_back(8'(c));
      foreach (m[j]) body.push_back(m[j]);
    end
    item = new;
    item.data = sb.bundle_packet(sb.reverse_random.range(rate_ports - 1, 0), body, sb.reverse_random);
    return item;
  endfunction

  // two packets kept queued, so pkt_in_valid stays 1 from one packet to the next
  task automatic feed_rate();
    while (rate_feed_on) begin
      while (sb.packet_queue.size() < 2) sb.packet_queue.push_back(rate_packet());
      @(negedge clk_pkt);
    end
  endtask

  task automatic wait_forward_idle();
    while (sb.cell_queue.size() > 0 || u_cell_in.busy() ||
           (sb.fwd_budget != 0 && sb.fwd_conns.size() > 0))
      @(negedge clk_cell);
  endtask

  // Matched ports 0x5000 up, one a bundle. With forward set, connection c goes to bundle
  // c % ports on cell_in as well.
  task automatic configure_rate(input int ports, input bit forward);
    post_write(REG_TICK_DIV, 32'd999);
    post_write(REG_CU_TIMEOUT, 32'd20);
    for (int c = 0; c < CONNS; c++) post_write(REG_ATM_HEADER + 16'(c), sb.test_random.word());
    if (forward) begin
      post_write(REG_BUNDLE_TIMEOUT, 32'd20);
      for (int b = 0; b < ports; b++) begin
        sb.make_template(b);
        for (int w = 0; w < 8; w++) post_write(REG_TEMPLATE + 16'(8 * b + w), sb.template_word[b][w]);
      end
    end
    u_ring.flush();
    for (int c = 0; c < CONNS; c++) post_write(REG_PACK_CFG + 16'(c), 32'h8000_0000);
    for (int b = 0; b < ports; b++) post_write(REG_MATCH_CFG + 16'(b), 32'h8000_5000 + 32'(b));
    if (forward) begin
      for (int b = 0; b < ports; b++) post_write(REG_BUNDLE_CFG + 16'(b), 32'h8000_0000);
      for (int c = 0; c < CONNS; c++) post_write(REG_CONN_CFG + 16'(c), {1'b1, 25'd0, 6'(c % ports)});
    end
    u_ring.flush();
  endtask

  task automatic measure_rate(input real warm_up_ns, input real window_ns);
    int padded_before;
    while (!pkt_in_valid) @(negedge clk_pkt);
    #(warm_up_ns);

    @(negedge clk_cell);
    u_cell_out.measure = 1;
    u_cell_in.measure = 1;
    u_pkt_in.measure = 1;
    rate_window = 1;
    padded_before = sb.cells_padded;
    #(window_ns);
    @(negedge clk_cell);
    rate_window = 0;
    u_cell_out.measure = 0;
    u_cell_in.measure = 0;
    u_pkt_in.measure = 0;
    rate_padded = sb.cells_padded - padded_before;
    rate_cycles_per_cell = (u_cell_out.measured_cells > 1) ?
      real'(u_cell_out.last_soc_cycle - u_cell_out.first_soc_cycle) / (u_cell_out.measured_cells - 1) : 999.0;
  endtask

  function automatic void report_rate(string name);
    $display("FIGURE %s cycles_per_cell %0.3f", name, rate_cycles_per_cell);
    $display("FIGURE %s cells %0d, clk_cell cycles %0d, idle %0d, held back %0d, idle while held back %0d",
             name, u_cell_out.measured_cells, window_cycles, idle_cycles, held_cycles, idle_held_cycles);
    if (idle_cycles > 0)
      $display("FIGURE %s cell_out idle from %0.1f us to %0.1f us", name, idle_first / 1000.0,
               idle_last / 1000.0);
    $display("FIGURE %s pkt_in clk_pkt cycles %0d, held back %0d (%0.3f), without valid %0d, padded cells %0d",
             name, pkt_window_cycles, u_pkt_in.stall_cycles,
             (pkt_window_cycles > 0) ? real'(u_pkt_in.stall_cycles) / pkt_window_cycles : 0.0,
             pkt_idle_cycles, rate_padded);
  endfunction

  function automatic void check_rate(string name);
    if (u_cell_out.measured_cells < 2) sb.fail($sformatf("%s: no cells in the window", name));
    else if (rate_cycles_per_cell > RATE_CELL_CYCLES)
      sb.fail($sformatf("%s: %0.3f clk_cell cycles per cell, at most %0.0f allowed", name,
                        rate_cycles_per_cell, RATE_CELL_CYCLES));
    if (held_cycles == 0) sb.fail($sformatf("%s: pkt_in was never held back, so the egress was not saturated", name));
    if (idle_cycles != 0)
      sb.fail($sformatf("%s: cell_out_valid low in %0d clk_cell cycles from %0.1f to %0.1f us (%0d while pkt_in was held back)",
                        name, idle_cycles, idle_first / 1000.0, idle_last / 1000.0, idle_held_cycles));
    if (rate_padded != 0) sb.fail($sformatf("%s: %0d padded cells in the window", name, rate_padded));
    if (pkt_idle_cycles != 0)
      sb.fail($sformatf("%s: pkt_in_valid low in %0d clk_pkt cycles of the window", name, pkt_idle_cycles));
  endfunction

  // A tick every core cycle pads the partial cells and closes the open bundles, so every
  // minicell can be checked.
  task automatic drain_rate(input string name);
    rate_feed_on = 0;
    sb.rev_budget = 0;
    sb.fwd_budget = 0;
    wait_reverse_idle();
    wait_forward_idle();
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(200000.0, name);
  endtask

  // egress_random is egress_rate on a shorter window, run on many more seeds
  task automatic run_egress_rate(input string name);
    real warm_up_ns;
    real window_ns;
    if (!$value$plusargs("warm_up_ns=%f", warm_up_ns)) warm_up_ns = 40000.0;
    window_ns = rate_window_ns(name);
    configure_rate(1, 0);

    // make_packet draws each entry's connection from all 64, since none is in CONN_CFG
    sb.li_min = 0;
    sb.li_max = 0;
    sb.rev_payload_min = 1000;
    sb.rev_payload_max = 1400;
    sb.rev_gap = 0;
    sb.rev_bundles.push_back(0);
    sb.rev_budget = -1;
    u_cell_out.mode = 0;
    measure_rate(warm_up_ns, window_ns);
    report_rate(name);
    check_rate(name);
    drain_rate(name);
  endtask

  task automatic run_egress_rate_mixed();
    real warm_up_ns;
    real window_ns;
    real ingress;
    if (!$value$plusargs("warm_up_ns=%f", warm_up_ns)) warm_up_ns = 40000.0;
    window_ns = rate_window_ns("egress_rate_mixed");
    configure_rate(MIXED_PORTS, 1);

    // cell_in at full rate on all 64 connections
    for (int c = 0; c < CONNS; c++) sb.fwd_conns.push_back(c);
    sb.fwd_gap = 0;
    sb.fwd_budget = -1;
    u_cell_out.mode = 0;
    u_pkt_out.mode = 0;
    rate_ports = MIXED_PORTS;
    rate_feed_on = 1;
    fork
      feed_rate();
    join_none
    measure_rate(warm_up_ns, window_ns);
    report_rate("egress_rate_mixed");
    ingress = (u_cell_in.measured_cells > 1) ?
      real'(u_cell_in.last_soc_cycle - u_cell_in.first_soc_cycle) / (u_cell_in.measured_cells - 1) : 999.0;
    $display("FIGURE egress_rate_mixed cell_in cells %0d, cycles_per_cell %0.3f, cell_in_ready low %0d",
             u_cell_in.measured_cells, ingress, u_cell_in.ready_low_cycles);
    check_rate("egress_rate_mixed");
    if (ingress > RATE_CELL_CYCLES)
      sb.fail($sformatf("egress_rate_mixed: cell_in at %0.3f clk_cell cycles per cell, at most %0.0f allowed",
                        ingress, RATE_CELL_CYCLES));
    if (u_cell_in.ready_low_cycles != 0)
      sb.fail($sformatf("egress_rate_mixed: cell_in_ready low in %0d clk_cell cycles of the window",
                        u_cell_in.ready_low_cycles));
    drain_rate("egress_rate_mixed");
  endtask

  task automatic run_egress_lockstep();
    real warm_up_ns;
    real window_ns;
    if (!$value$plusargs("warm_up_ns=%f", warm_up_ns)) warm_up_ns = 100000.0;
    window_ns = rate_window_ns("egress_lockstep");
    configure_rate(1, 0);

    // connections 0 to 63 in turn from the first packet on
    u_cell_out.mode = 0;
    rate_in_turn = 1;
    rate_feed_on = 1;
    fork
      feed_rate();
    join_none
    measure_rate(warm_up_ns, window_ns);
    report_rate("egress_lockstep");
    if (u_cell_out.measured_cells < 2) sb.fail("egress_lockstep: no cells in the window");
    else if (rate_cycles_per_cell > LOCKSTEP_CELL_CYCLES)
      sb.fail($sformatf("egress_lockstep: %0.3f clk_cell cycles per cell, at most %0.1f allowed",
                        rate_cycles_per_cell, LOCKSTEP_CELL_CYCLES));
    if (pkt_idle_cycles != 0)
      sb.fail($sformatf("egress_lockstep: pkt_in_valid low in %0d clk_pkt cycles of the window", pkt_idle_cycles));
    drain_rate("egress_lockstep");
  endtask

  // TEST: PAD_ORDER
  // Each trial stalls cell_out while a packet brings full cells of the load connections and then
  // a minicell that fills the cell of a trial connection and puts 1 to 7 bytes into its next
  // cell. With a tick in every core cycle that cell's CU timer runs out while the full cell is
  // still pending. The packet ends there, so the data path is idle when the send engine frees up,
  // and the padded cell must still follow the full one.
  localparam int FULL_CONNS  = 8;     // connections 0 to 7, full cells only
  localparam int LOAD_CONNS  = 12;    // 8 to 11 carry 4-byte minicells
  localparam int TRIAL_FIRST = 32;
  localparam int TRIAL_CONNS = 8;

  // A 47-byte minicell exactly fills the empty cell of its connection, so connections 0 to 7
  // never hold a partial cell. The 4-byte minicells leave on their timers.
  function automatic void add_load_entries(ref octets_t body, input int cells);
    int first;
    first = sb.test_random.range(FULL_CONNS - 1, 0);
    for (int n = 0; n < cells; n++) begin
      int c;
      octets_t m;
      if (sb.test_random.range(2, 0) == 0) begin
        c = sb.test_random.range(LOAD_CONNS - 1, FULL_CONNS);
        m = sb.packer_sender[c].build(0);
        body.push_back(8'(c));
        foreach (m[j]) body.push_back(m[j]);
      end
      c = (first + n) % FULL_CONNS;
      m = sb.packer_sender[c].build(43);
      body.push_back(8'(c));
      foreach (m[j]) body.push_back(m[j]);
    end
  endfunction

  // Without a lead minicell the crossing one has 48 bytes and spills one.
  function automatic packet_item pad_trial_packet(int x);
    packet_item item;
    octets_t body;
    int spill;
    int lead;
    int lengths[$];
    spill = sb.test_random.range(7, 1);
    lead = (spill == 1) ? 0 : sb.test_random.range(43, 6);
    if (lead > 0) lengths.push_back(lead);
    lengths.push_back(47 - lead + spill);
    add_load_entries(body, sb.test_random.range(FULL_CONNS, 2));
    foreach (lengths[i]) begin
      octets_t m;
      m = sb.packer_sender[x].build(lengths[i] - 4);
      body.push_back(8'(x));
      foreach (m[j]) body.push_back(m[j]);
    end
    item = new;
    item.data = sb.bundle_packet(0, body);
    return item;
  endfunction

  // a trial connection is empty once every minicell of its last packet has left
  function automatic bit trial_idle(int x, packet_item last);
    return last == null || (last.t_first != 0 && sb.rev_expected[TRIAL_FIRST + x].size() == 0);
  endfunction

  task automatic run_pad_order();
    int trials;
    int cu;
    packet_item last_item[TRIAL_CONNS];
    int trial_conn[$];
    int trial_cu[$];
    packet_item trial_item[$];
    int set_up;
    int set_up_by_cu[5];
    if (!$value$plusargs("pad_trials=%d", trials)) trials = 60;

    // CONFIGURATION
    cu = 4;
    post_write(REG_TICK_DIV, 32'd0);
    post_write(REG_CU_TIMEOUT, 32'(cu));
    for (int c = 0; c < LOAD_CONNS; c++) post_write(REG_ATM_HEADER + 16'(c), sb.test_random.word());
    for (int x = 0; x < TRIAL_CONNS; x++)
      post_write(REG_ATM_HEADER + 16'(TRIAL_FIRST + x), sb.test_random.word());
    u_ring.flush();
    for (int c = 0; c < LOAD_CONNS; c++) post_write(REG_PACK_CFG + 16'(c), 32'h8000_0000);
    for (int x = 0; x < TRIAL_CONNS; x++)
      post_write(REG_PACK_CFG + 16'(TRIAL_FIRST + x), 32'h8000_0000);
    post_write(REG_MATCH_CFG + 16'd0, 32'h8000_5000);
    u_ring.flush();

    // TRIALS
    for (int trial = 0; trial < trials; trial++) begin
      int x;
      int next_cu;
      realtime limit;
      packet_item item;
      x = sb.test_random.range(TRIAL_CONNS - 1, 0);
      limit = $realtime + 50000.0;
      while (!trial_idle(x, last_item[x]) && $realtime < limit) begin
        #(200.0);
        x = (x + 1) % TRIAL_CONNS;
      end
      if (!trial_idle(x, last_item[x])) begin
        sb.fail("pad_order: no trial connection emptied within 50 us");
        break;
      end
      next_cu = sb.test_random.range(4, 1);
      if (next_cu != cu) begin
        cu = next_cu;
        reg_write(REG_CU_TIMEOUT, 32'(cu));
      end

      // cell_out_ready low or random until the packet is in, and up to 3 us longer
      item = pad_trial_packet(TRIAL_FIRST + x);
      last_item[x] = item;
      trial_conn.push_back(TRIAL_FIRST + x);
      trial_cu.push_back(cu);
      trial_item.push_back(item);
      u_cell_out.mode = (sb.test_random.range(3, 0) == 0) ? 1 : 2;
      sb.packet_queue.push_back(item);
      limit = $realtime + 10000.0;
      while (item.t_done == 0 && $realtime < limit) @(negedge clk_pkt);
      #(sb.test_random.range(3000, 0));
      u_cell_out.mode = 0;
      while (item.t_done == 0) @(negedge clk_pkt);

      // most trials let the cells drain, the others overlap the next packet
      if (sb.test_random.range(3, 0) != 0)
        while (!trial_idle(x, item) && $realtime < item.t_done + 20000.0) #(100.0);
      #(sb.test_random.range(2000, 0));
    end

    // DRAIN
    wait_reverse_idle();
    wait_delivered(100000.0, "pad_order");

    // SET-UPS
    // The first cell of the trial connection after its packet started is the full one, and the
    // trial counts when the padded cell is the next cell on cell_out.
    set_up = 0;
    foreach (trial_conn[t]) begin
      int full;
      full = -1;
      foreach (sb.cell_out_conn_log[i])
        if (sb.cell_out_conn_log[i] == trial_conn[t] &&
            sb.cell_out_time[i] > trial_item[t].t_first) begin
          full = i;
          break;
        end
      if (full < 0 || full + 1 >= sb.cell_out_conn_log.size()) continue;
      if (!sb.cell_out_padded_log[full] && sb.cell_out_conn_log[full + 1] == trial_conn[t] &&
          sb.cell_out_padded_log[full + 1]) begin
        set_up++;
        set_up_by_cu[trial_cu[t]]++;
      end
    end
    $display("FIGURE pad_order trials %0d, padded cell right after its full cell %0d (CU_TIMEOUT 1 to 4: %0d %0d %0d %0d)",
             trial_conn.size(), set_up, set_up_by_cu[1], set_up_by_cu[2], set_up_by_cu[3],
             set_up_by_cu[4]);
    if (set_up == 0) sb.fail("pad_order: no padded cell left right after its full cell");
  endtask

  // TEST: CU_OVERLOAD
  // The MAC offers 48-byte minicells on connections 0 to 62 faster than cell_out can carry them,
  // and one 4-byte minicell on connection 63 in their midst. Once the timer of connection 63 has
  // expired, its padded cell may follow at most four cells of other connections and must end
  // within six cell times of the expiry.
  localparam int LONE_CONN       = 63;
  localparam int OVERLOAD_CU     = 20;
  localparam int OTHER_CELLS_MAX = 4;
  localparam int EXPIRY_CYCLES   = 6 * 26;   // clk_cell cycles from expiry to the last beat

  bit overload_on = 0;
  bit stamp_watch = 0;
  int stamp_count = 0;
  realtime stamp_time = 0;

  // The timer start is taken from the packer's stamp write, the only internal signal this bench
  // reads, because under overload the minicell waits in the reverse path for a time no port shows.
  always @(posedge clk_core)
    if (stamp_watch && dut.u_packer.arm_valid && dut.u_packer.arm_conn == 6'(LONE_CONN)) begin
      stamp_count++;
      stamp_time = $realtime;
    end

  // last beat of every cell on cell_out, in the order of the scoreboard's cell log
  realtime cell_end_time[$];
  int out_beats = 0;

  always @(posedge clk_cell)
    if (rst_cell_n && cell_out_valid && cell_out_ready) begin
      if (cell_out_soc) out_beats = 0;
      out_beats++;
      if (out_beats == 26) cell_end_time.push_back($realtime);
    end

  // 21 to 28 entries of 49 bytes give 1,029 to 1,372 bytes
  function automatic packet_item overload_packet();
    packet_item item;
    octets_t body;
    repeat (sb.reverse_random.range(28, 21)) begin
      int c;
      octets_t m;
      c = sb.reverse_random.range(LONE_CONN - 1, 0);
      m = sb.packer_sender[c].build(44);
      body.push_back(8'(c));
      foreach (m[j]) body.push_back(m[j]);
    end
    item = new;
    item.data = sb.bundle_packet(0, body, sb.reverse_random);
    return item;
  endfunction

  // two packets kept queued, so pkt_in_valid stays 1 from one packet to the next
  task automatic feed_overload();
    while (overload_on) begin
      while (sb.packet_queue.size() < 2) sb.packet_queue.push_back(overload_packet());
      @(negedge clk_pkt);
    end
  endtask

  task automatic run_cu_overload();
    packet_item lone;
    realtime limit;
    realtime earliest;
    realtime expiry;
    realtime stopped;
    realtime delay;
    realtime allowed;
    int index;
    int others;

    // CONFIGURATION
    tick_ns = 1000 * period[0];
    post_write(REG_TICK_DIV, 32'd999);
    post_write(REG_CU_TIMEOUT, 32'(OVERLOAD_CU));
    for (int c = 0; c < CONNS; c++) post_write(REG_ATM_HEADER + 16'(c), sb.test_random.word());
    u_ring.flush();
    for (int c = 0; c < CONNS; c++) post_write(REG_PACK_CFG + 16'(c), 32'h8000_0000);
    post_write(REG_MATCH_CFG + 16'd0, 32'h8000_5000);
    u_ring.flush();

    // TRAFFIC
    u_cell_out.mode = 0;
    overload_on = 1;
    fork
      feed_overload();
    join_none
    while (!pkt_in_valid) @(negedge clk_pkt);
    @(negedge clk_cell);
    rate_window = 1;
    #(sb.test_random.range(60000, 40000));

    // LONE MINICELL
    lone = single_entry_packet(LONE_CONN, 0);
    stamp_watch = 1;
    sb.packet_queue.push_back(lone);
    limit = $realtime + 200000.0;
    while (stamp_count == 0 && $realtime < limit) @(negedge clk_core);
    if (stamp_count == 0) begin
      sb.fail("cu_overload: connection 63's minicell started no timer within 200 us");
      overload_on = 0;
      rate_window = 0;
      return;
    end
    earliest = stamp_time + (OVERLOAD_CU - 1) * tick_ns;
    expiry = stamp_time + OVERLOAD_CU * tick_ns + 128 * period[0];
    allowed = EXPIRY_CYCLES * period[1] + cell_path_ns();
    report_cell_path("cu_overload");

    // traffic until 150 us past the latest expiry
    #(expiry + 150000.0 - $realtime);
    @(negedge clk_cell);
    rate_window = 0;
    overload_on = 0;
    stopped = $realtime;
    $display("FIGURE cu_overload lone packet in at %0.1f us, timer started %0.1f us later, latest expiry at %0.1f us",
             lone.t_done / 1000.0, (stamp_time - lone.t_done) / 1000.0, expiry / 1000.0);
    $display("FIGURE cu_overload clk_cell cycles %0d, pkt_in held back %0d, cell_out idle %0d, pkt_in without valid %0d clk_pkt cycles",
             window_cycles, held_cycles, idle_cycles, pkt_idle_cycles);
    if (held_cycles == 0) sb.fail("cu_overload: pkt_in was never held back, so the egress was not saturated");
    if (pkt_idle_cycles != 0)
      sb.fail($sformatf("cu_overload: pkt_in_valid low in %0d clk_pkt cycles of the traffic", pkt_idle_cycles));

    // DRAIN
    // a tick in every core cycle pads the partial cells left
    wait_reverse_idle();
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(200000.0, "cu_overload");

    // PADDED CELL
    index = -1;
    foreach (sb.cell_out_conn_log[i])
      if (sb.cell_out_conn_log[i] == LONE_CONN) begin
        index = i;
        break;
      end
    if (stamp_count != 1)
      sb.fail($sformatf("cu_overload: %0d timer starts on connection 63, expected 1", stamp_count));
    if (index < 0) begin
      sb.fail("cu_overload: connection 63's padded cell never left cell_out");
      return;
    end
    others = 0;
    for (int i = 0; i < index; i++)
      if (sb.cell_out_time[i] > expiry) others++;
    delay = cell_end_time[index] - expiry;
    $display("FIGURE cu_overload padded cell of connection 63: last beat %0.1f ns (%0.1f clk_cell cycles) from the latest expiry, limit %0.1f ns, %0d cells of other connections in between, %0.2f ticks after the timer start",
             delay, delay / period[1], allowed, others, (cell_end_time[index] - stamp_time) / tick_ns);
    if (!sb.cell_out_padded_log[index]) sb.fail("cu_overload: connection 63's cell is not padded");
    if (sb.cell_out_time[index] < earliest)
      sb.fail($sformatf("cu_overload: connection 63's padded cell started at %0.1f ns, before the earliest expiry at %0.1f ns",
                        sb.cell_out_time[index], earliest));
    if (delay > allowed) begin
      string when;
      when = (cell_end_time[index] > stopped) ? ", after the traffic stopped" : "";
      sb.fail($sformatf("cu_overload: connection 63's padded cell left %0.1f ns after its latest expiry at %0.1f ns%s, limit %0.1f ns",
                        delay, expiry, when, allowed));
    end
    if (others > OTHER_CELLS_MAX)
      sb.fail($sformatf("cu_overload: %0d cells of other connections started between the latest expiry and connection 63's padded cell, at most %0d allowed",
                        others, OTHER_CELLS_MAX));
  endtask

  // TEST: CU_ORDER
  // Each connection gets one 4-byte minicell in a packet of its own, the 64 connections in a
  // random order. No cell fills, and with a tick in every core cycle the padded cells fall due
  // faster than cell_out carries them, so the expired timers queue for the send engine. They must
  // be taken in the order in which they ran out, and in either order when they ran out within
  // one scan round of each other.
  localparam int ORDER_CU          = 150;
  localparam int SCAN_CYCLES       = 128;   // run-out to the take, at most
  localparam int ORDER_PATH_CYCLES = 48;    // last byte on pkt_in to the stamp write, at most

  bit order_watch = 0;
  realtime order_stamp[CONNS];

  // The stamp write only confirms the path allowance. The order is judged from the ports.
  always @(posedge clk_core)
    if (order_watch && dut.u_packer.arm_valid) order_stamp[dut.u_packer.arm_conn] = $realtime;

  task automatic run_cu_order();
    int order[$];
    packet_item item[CONNS];
    realtime arrival[CONNS];
    realtime early[CONNS];
    realtime late[CONNS];
    realtime start[CONNS];
    int index[CONNS];
    int overtaken[CONNS];
    int overtaker[CONNS];
    int position[CONNS];
    realtime path_ns;
    realtime round_ns;
    realtime limit;
    realtime path_min;
    realtime path_max;
    int pairs;
    int worst;
    int deepest;
    int overtaken_conns;

    // CONFIGURATION
    post_write(REG_TICK_DIV, 32'd0);
    post_write(REG_CU_TIMEOUT, 32'(ORDER_CU));
    for (int c = 0; c < CONNS; c++) post_write(REG_ATM_HEADER + 16'(c), sb.test_random.word());
    u_ring.flush();
    for (int c = 0; c < CONNS; c++) post_write(REG_PACK_CFG + 16'(c), 32'h8000_0000);
    post_write(REG_MATCH_CFG + 16'd0, 32'h8000_5000);
    u_ring.flush();

    // TRAFFIC
    for (int c = 0; c < CONNS; c++) order.push_back(c);
    for (int i = CONNS - 1; i > 0; i--) begin
      int j;
      int c;
      j = sb.test_random.range(i, 0);
      c = order[i];
      order[i] = order[j];
      order[j] = c;
    end
    u_cell_out.mode = 0;
    order_watch = 1;
    foreach (order[i]) begin
      item[order[i]] = single_entry_packet(order[i], 0);
      item[order[i]].gap = sb.test_random.range(7, 4);
      sb.packet_queue.push_back(item[order[i]]);
    end
    limit = $realtime + 200000.0;
    while (sb.cells_seen < CONNS && $realtime < limit) #(100.0);
    #(5000.0);
    order_watch = 0;
    wait_delivered(20000.0, "cu_order");
    if (sb.cells_seen != CONNS)
      sb.fail($sformatf("cu_order: %0d cells on cell_out, expected %0d", sb.cells_seen, CONNS));

    // RUN-OUT WINDOWS
    // A timer runs out CU_TIMEOUT - 1 to CU_TIMEOUT ticks after the stamp write, which follows
    // the last byte on pkt_in by the path through pkt_rx, the ingress FIFO, the matcher and its
    // pipeline registers.
    path_ns = ORDER_PATH_CYCLES * period[0];
    round_ns = SCAN_CYCLES * period[0];
    path_min = 1.0e9;
    path_max = 0;
    for (int c = 0; c < CONNS; c++) begin
      arrival[c] = item[c].t_done;
      early[c] = arrival[c] + (ORDER_CU - 1) * period[0];
      late[c] = arrival[c] + path_ns + ORDER_CU * period[0];
      if (order_stamp[c] - arrival[c] < path_min) path_min = order_stamp[c] - arrival[c];
      if (order_stamp[c] - arrival[c] > path_max) path_max = order_stamp[c] - arrival[c];
    end
    $display("FIGURE cu_order run-out %0.1f to %0.1f ns after the last byte on pkt_in, order kept for last bytes more than %0.1f ns apart",
             early[0] - arrival[0], late[0] - arrival[0],
             round_ns + late[0] - early[0]);
    $display("FIGURE cu_order path from the last byte to the stamp write %0.1f to %0.1f ns, allowance %0.1f ns (%0d clk_core cycles)",
             path_min, path_max, path_ns, ORDER_PATH_CYCLES);
    if (path_min < 0 || path_max > path_ns)
      sb.fail($sformatf("cu_order: the path to the stamp write takes %0.1f to %0.1f ns, outside the allowance of %0.1f ns",
                        path_min, path_max, path_ns));

    // PADDED CELLS
    for (int c = 0; c < CONNS; c++) begin
      index[c] = -1;
      foreach (sb.cell_out_conn_log[i])
        if (sb.cell_out_conn_log[i] == c) begin
          if (index[c] >= 0) sb.fail($sformatf("cu_order: conn %0d sent more than one cell", c));
          else index[c] = i;
        end
      if (index[c] < 0) begin
        sb.fail($sformatf("cu_order: conn %0d sent no cell", c));
        return;
      end
      start[c] = sb.cell_out_time[index[c]];
      if (!sb.cell_out_padded_log[index[c]]) sb.fail($sformatf("cu_order: conn %0d's cell is not padded", c));
      if (start[c] < early[c])
        sb.fail($sformatf("cu_order: conn %0d's padded cell started at %0.1f ns, before its earliest run-out at %0.1f ns",
                          c, start[c], early[c]));
    end

    // TAKE ORDER
    // A padded cell is overtaken by one whose timer ran out more than a scan round later.
    pairs = 0;
    overtaken_conns = 0;
    worst = order[0];
    deepest = order[0];
    for (int a = 0; a < CONNS; a++) begin
      overtaken[a] = 0;
      overtaker[a] = -1;
      position[a] = 1;
      for (int b = 0; b < CONNS; b++) begin
        if (b == a) continue;
        if (start[b] > late[a] + round_ns && start[b] < start[a]) position[a]++;
        if (start[b] < start[a] && early[b] - late[a] > round_ns) begin
          overtaken[a]++;
          if (overtaker[a] < 0 || arrival[b] > arrival[overtaker[a]]) overtaker[a] = b;
        end
      end
      pairs += overtaken[a];
      if (overtaken[a] > 0) begin
        overtaken_conns++;
        sb.fail($sformatf("cu_order: conn %0d's padded cell started at %0.3f us behind those of %0d connections whose timers ran out more than %0.1f ns later, the last of them conn %0d with its minicell %0.3f us later",
                          a, start[a] / 1000.0, overtaken[a], round_ns, overtaker[a],
                          (arrival[overtaker[a]] - arrival[a]) / 1000.0));
      end
      if (overtaken[a] > overtaken[worst]) worst = a;
      if (position[a] > position[deepest]) deepest = a;
    end
    foreach (order[i]) begin
      int c;
      c = order[i];
      $display("cu_order conn %2d: last byte at %9.3f us, runs out %9.3f to %9.3f us, padded cell at %9.3f us, cell %2d after the latest expiry, overtaken by %0d",
               c, arrival[c] / 1000.0, early[c] / 1000.0, late[c] / 1000.0, start[c] / 1000.0,
               position[c], overtaken[c]);
    end
    $display("FIGURE cu_order padded cells %0d, overtaken %0d, out-of-order pairs %0d", CONNS,
             overtaken_conns, pairs);
    if (overtaken[worst] > 0)
      $display("FIGURE cu_order worst overtaking: conn %0d behind %0d later timers, the last of them %0.3f us later (conn %0d), its padded cell %0.3f us after its latest expiry",
               worst, overtaken[worst], (arrival[overtaker[worst]] - arrival[worst]) / 1000.0,
               overtaker[worst], (start[worst] - late[worst] - round_ns) / 1000.0);
    $display("FIGURE cu_order padded cell position after the latest expiry at most %0d (conn %0d, %0.3f us after it)",
             position[deepest], deepest, (start[deepest] - late[deepest] - round_ns) / 1000.0);
  endtask

  `include "rules_own_order.sv"

  // MAIN
  initial begin
    real value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ring_local";
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    void'($value$plusargs("seed=%d", seed));
    u_ring.gap = 7;

    sb = new(seed);
    sb.verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", sb.error_limit));
    u_cell_in.restart(seed);
    u_cell_out.restart(seed);
    u_pkt_in.restart(seed);
    u_pkt_out.restart(seed);
    u_ring.restart(seed);

    // every clock up to 100 ppm off its nominal period, with a random phase
    clock_random = new(seed, STREAM_CLOCKS);
    period = '{core_period, CELL_PERIOD, PKT_PERIOD, RING_PERIOD};
    for (int i = 0; i < 4; i++) begin
      offset_ppm[i] = clock_random.range(100, -100);
      period[i] = period[i] * (1.0 + offset_ppm[i] * 1.0e-6);
      phase[i] = clock_random.range(9000, 0) / 1000.0;
    end
    $display("rules_tb: test %s, seed %0d, clk_core %0.2f ns, offsets %0d %0d %0d %0d ppm", test_name,
             seed, core_period, offset_ppm[0], offset_ppm[1], offset_ppm[2], offset_ppm[3]);
    clocks_start = $realtime;
    clocks_on = 1;

    power_up();
    wait_core_ready();
    reg_write(REG_RING_STATUS, 32'h1);
    case (test_name)
      "ring_local": run_ring_local();
      "cu_timeout_write": run_cu_timeout_write();
      "egress_rate": run_egress_rate("egress_rate");
      "egress_random": run_egress_rate("egress_random");
      "egress_rate_mixed": run_egress_rate_mixed();
      "egress_lockstep": run_egress_lockstep();
      "pad_order": run_pad_order();
      "cu_overload": run_cu_overload();
      "cu_order": run_cu_order();
      "cu_own_order": run_cu_own_order();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
    sb.final_check();
    finish_run();
  end

  // Statements after $finish still run in Verilator, so each verdict has its own branch.
  task automatic finish_run();
    if (sb.errors == 0) begin
      $display("RESULT %s seed %0d PASS", test_name, seed);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("RESULT %s seed %0d FAIL (%0d errors)", test_name, seed, sb.errors);
      $display("BENCH FAIL");
      $fatal(1, "rules_tb: %s failed", test_name);
    end
  endtask

  // WATCHDOG
  initial begin
    realtime limit;
    #(1.0);
    limit = (test_name inside {"egress_rate", "egress_random", "egress_rate_mixed",
                               "egress_lockstep", "pad_order", "cu_overload"}) ? 1.2e6 : 0.6e6;
    limit += rate_window_ns(test_name);
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    sb.fail($sformatf("watchdog after %0.1f ns in test %s", limit, test_name));
    finish_run();
  end

endmodule
