module amux_tb;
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

  // CLOCKS AND RESETS
  real core_period = 12.0;
  real clock_phase[4] = '{default: 0.0};
  bit clocks_on = 0;

  logic clk_core = 1'b0;
  logic clk_cell = 1'b0;
  logic clk_pkt = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cell_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    wait (clocks_on);
    #(clock_phase[0]);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[1]);
    forever #(CELL_PERIOD / 2.0) clk_cell = ~clk_cell;
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[2]);
    forever #(PKT_PERIOD / 2.0) clk_pkt = ~clk_pkt;
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[3]);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = 10'd0;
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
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

  rr_checker u_rr (
    .clk       (clk_pkt),
    .rst_pkt_n (rst_pkt_n),
    .valid     (pkt_out_valid),
    .ready     (pkt_out_ready),
    .data      (pkt_out_data),
    .sop       (pkt_out_sop),
    .eop       (pkt_out_eop),
    .odd       (pkt_out_odd)
  );

  reset_checks u_reset_checks (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data)
  );

  // Between frames the ring may carry any byte; ring_idle_noise puts one on the idle cycles.
  logic [7:0] master_data;
  logic       ring_idle_noise = 1'b0;

  assign ring_in_data = (ring_idle_noise && !ring_in_valid) ? 8'hA5 : master_data;

  ring_master u_ring (
    .clk        (clk_ring),
    .rst_ring_n (rst_ring_n),
    .out_valid  (ring_in_valid),
    .out_sof    (ring_in_sof),
    .out_data   (master_data),
    .in_valid   (ring_out_valid),
    .in_sof     (ring_out_sof),
    .in_data    (ring_out_data)
  );

  // RUN SETTINGS
  string test_name;
  int seed = 0;
  int run_tick_div = 0;
  int run_bundle_timeout = 0;
  int run_cu_timeout = 0;

  // configuration the test asks for
  bit want_conn[CONNS] = '{default: 1'b0};
  int want_bundle[CONNS] = '{default: 0};
  bit want_pack[CONNS] = '{default: 1'b0};
  bit want_bundle_enable[CONNS] = '{default: 1'b0};
  bit want_match[CONNS] = '{default: 1'b0};

  // RING ACCESS
  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    ring_frame f;
    f = new(8'h01, 8'h01, address, data);
    u_ring.access(f);
    if (f.status != 8'h01) sb.fail($sformatf("write of %08x to %04x returned status %02x", data,
                                             address, f.status));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    ring_frame f;
    f = new(8'h02, 8'h01, address, 32'hA5A5_5A5A);
    u_ring.access(f);
    if (f.status != 8'h01) sb.fail($sformatf("read of %04x returned status %02x", address, f.status));
    data = f.rdata;
  endtask

  task automatic check_reg(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected)
      sb.fail($sformatf("%s (%04x) reads %08x, expected %08x", name, address, value, expected));
  endtask

  function automatic void post_write(bit [15:0] address, bit [31:0] data);
    ring_frame f;
    f = new(8'h01, 8'h01, address, data);
    u_ring.post(f);
  endfunction

  // reads the counters together and compares them with the model
  task automatic check_counters(input string label);
    ring_frame f[$];
    for (int i = 0; i < CNT_COUNT; i++) begin
      ring_frame read;
      bit [15:0] address;
      address = counter_address(i);
      read = new(8'h02, 8'h01, address, 32'h0);
      f.push_back(read);
      u_ring.post(read);
    end
    u_ring.flush();
    for (int i = 0; i < CNT_COUNT; i++) begin
      int wanted;
      wanted = sb.expected_counter(i);
      if (wanted > 65535) wanted = 65535;
      if (f[i].status != 8'h01)
        sb.fail($sformatf("%s: read of %s refused", label, counter_name(i)));
      else if (f[i].rdata != 32'(wanted))
        sb.fail($sformatf("%s: %s reads %0d, expected %0d", label, counter_name(i),
                          f[i].rdata, wanted));
    end
  endtask

  // after a core reset the ring is refused until the crossing handshake is over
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

  // The bench cannot read the design's BUNDLES, so it finds it as the first BUNDLE_CFG index
  // (16 to 48) that does not keep its enable bit.
  task automatic find_bundle_count();
    int low;
    int high;
    bit [31:0] value;
    low = 16;
    high = MAX_BUNDLES;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      reg_write(REG_BUNDLE_CFG + 16'(middle), 32'h8000_0000);
      reg_read(REG_BUNDLE_CFG + 16'(middle), value);
      if (value[31]) begin
        reg_write(REG_BUNDLE_CFG + 16'(middle), 32'h0);
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    sb.bundles = low;
    sb.note($sformatf("the design has %0d bundles", sb.bundles));
  endtask

  // CONFIGURATION
  // Tables, templates and ATM headers first, enables after them.
  task automatic configure(input int tick_div, input int bundle_timeout, input int cu_timeout);
    bit used[CONNS];
    run_tick_div = tick_div;
    run_bundle_timeout = bundle_timeout;
    run_cu_timeout = cu_timeout;
    post_write(REG_TICK_DIV, 32'(tick_div));
    post_write(REG_BUNDLE_TIMEOUT, 32'(bundle_timeout));
    post_write(REG_CU_TIMEOUT, 32'(cu_timeout));
    for (int b = 0; b < CONNS; b++) used[b] = want_bundle_enable[b] || want_match[b];
    for (int c = 0; c < CONNS; c++) if (want_conn[c]) used[want_bundle[c]] = 1;
    for (int b = 0; b < CONNS; b++) begin
      if (!used[b]) continue;
      sb.make_template(b);
      for (int w = 0; w < 8; w++) post_write(REG_TEMPLATE + 16'(8 * b + w), sb.template_word[b][w]);
    end
    for (int c = 0; c < CONNS; c++)
      if (want_conn[c] || want_pack[c]) post_write(REG_ATM_HEADER + 16'(c), sb.test_random.word());
    u_ring.flush();
    if (sb.verbose) sb.note($sformatf("tables written, %0d refused busy so far", u_ring.refused_busy));
    for (int b = 0; b < sb.bundles; b++) begin
      if (want_bundle_enable[b]) post_write(REG_BUNDLE_CFG + 16'(b), 32'h8000_0000);
      if (want_match[b]) post_write(REG_MATCH_CFG + 16'(b), {16'h8000, 16'hA000 + 16'(b)});
    end
    for (int c = 0; c < CONNS; c++) begin
      if (want_pack[c]) post_write(REG_PACK_CFG + 16'(c), 32'h8000_0000);
      if (want_conn[c]) post_write(REG_CONN_CFG + 16'(c), {1'b1, 25'd0, 6'(want_bundle[c])});
    end
    u_ring.flush();
  endtask

  // connections first..last, two a bundle when the bundle count is half the connections
  task automatic plan_connections(input int first, input int last, input int bundle_count);
    for (int c = first; c <= last; c++) begin
      want_conn[c] = 1;
      want_pack[c] = 1;
      want_bundle[c] = (c - first) % bundle_count + (first % bundle_count);
      want_bundle_enable[want_bundle[c]] = 1;
      want_match[want_bundle[c]] = 1;
    end
  endtask

  // TRAFFIC
  // The test body waits on falling edges, so that it never shares a time step with the
  // neighbors, which act on rising edges.
  task automatic wait_forward_idle();
    while (sb.cell_queue.size() > 0 || u_cell_in.busy() ||
           (sb.fwd_budget != 0 && !sb.fwd_pause && sb.fwd_conns.size() > 0))
      @(negedge clk_cell);
  endtask

  task automatic wait_reverse_idle();
    while (sb.packet_queue.size() > 0 || u_pkt_in.busy() ||
           (sb.rev_budget != 0 && !sb.rev_pause && sb.rev_bundles.size() > 0))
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

  // lets a bounded amount of generated traffic run out
  task automatic wait_budgets();
    while (sb.fwd_budget > 0 || sb.rev_budget > 0) #(200.0);
    wait_forward_idle();
    wait_reverse_idle();
  endtask

  task automatic stop_traffic();
    sb.fwd_budget = 0;
    sb.rev_budget = 0;
    wait_forward_idle();
    wait_reverse_idle();
  endtask

  task automatic push_cell(input int c, input int gap = 0);
    cell_item item;
    item = sb.make_cell(c);
    item.gap = gap;
    sb.cell_queue.push_back(item);
  endtask

  // sends cells until the connection's stream ends at a minicell boundary
  task automatic flush_sender(input int c);
    while (sb.sender[c].pending() > 0) push_cell(c);
  endtask

  task automatic push_packet(input octets_t data, input int gap = 0, input int cut_at = 0);
    packet_item item;
    item = new;
    item.data = data;
    item.gap = gap;
    item.cut_at = cut_at;
    sb.packet_queue.push_back(item);
  endtask

  // RESETS
  task automatic set_reset(input string domain, input logic level);
    case (domain)
      "core": rst_core_n = level;
      "cell": rst_cell_n = level;
      "pkt": rst_pkt_n = level;
      default: rst_ring_n = level;
    endcase
  endtask

  task automatic pulse_reset(input string domain, input realtime length);
    if (domain == "core") u_ring.refused_reset_ok = 1;
    void'(sb.reset_begin(domain, $realtime));
    set_reset(domain, 1'b0);
    #(length);
    set_reset(domain, 1'b1);
    sb.reset_end(domain, $realtime);
  endtask

  // A core reset clears the configuration. New traffic waits until it is written again, while
  // one cell and one packet meet the ports right after the reset to be dropped as the reset
  // values say.
  task automatic core_reset(input realtime length);
    int c;
    sb.fwd_pause = 1;
    sb.rev_pause = 1;
    pulse_reset("core", length);
    if (sb.fwd_conns.size() > 0) begin
      c = sb.fwd_conns[sb.test_random.range(sb.fwd_conns.size() - 1, 0)];
      if (sb.sender[c].pending() < 47) sb.sender[c].add(sb.test_random.range(44, 0));
      push_cell(c);
    end
    if (sb.rev_bundles.size() > 0) push_packet(sb.make_packet(sb.rev_bundles[0], 40, 200).data);
    restore_after_core_reset();
  endtask

  task automatic restore_after_core_reset(input bit resume = 1);
    bit [31:0] value;
    wait_core_ready();
    reg_read(REG_RING_STATUS, value);
    if (value[0] != 1'b1) sb.fail($sformatf("RING_STATUS %08x after a core reset", value));
    reg_write(REG_RING_STATUS, 32'h1);
    check_reg(REG_FREE_PAGES, 32'd128, "FREE_PAGES after reset");
    check_reg(REG_CELLS_OUT, 32'd0, "CELLS_OUT after reset");
    check_core_reset_values();
    configure(run_tick_div, run_bundle_timeout, run_cu_timeout);
    if (resume) begin
      sb.fwd_pause = 0;
      sb.rev_pause = 0;
    end
  endtask

  // Registers that no traffic after the reset can change yet, read in one burst.
  task automatic check_core_reset_values();
    bit [15:0] address[$];
    bit [31:0] value[$];
    string name[$];
    ring_frame f[$];
    address = '{REG_TICK_DIV, REG_BUNDLE_TIMEOUT, REG_CU_TIMEOUT, REG_MIN_FREE_PAGES,
                REG_CLOSE_SIZE, REG_CLOSE_TIMER, REG_CLOSE_POOL, REG_PAGE_WAITS, REG_PACKETS_OUT,
                REG_CELLS_PADDED, REG_CONN_CFG, REG_BUNDLE_CFG, REG_MATCH_CFG, REG_PACK_CFG};
    value = '{32'd83, 32'd1000, 32'd200, 32'd128, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
              32'd0, 32'd0, 32'd0, 32'd0};
    name = '{"TICK_DIV", "BUNDLE_TIMEOUT", "CU_TIMEOUT", "MIN_FREE_PAGES", "CLOSE_SIZE",
             "CLOSE_TIMER", "CLOSE_POOL", "PAGE_WAITS", "PACKETS_OUT", "CELLS_PADDED",
             "CONN_CFG[0]", "BUNDLE_CFG[0]", "MATCH_CFG[0]", "PACK_CFG[0]"};
    foreach (address[i]) begin
      ring_frame read;
      read = new(8'h02, 8'h01, address[i], 32'h0);
      f.push_back(read);
      u_ring.post(read);
    end
    u_ring.flush();
    foreach (f[i])
      if (f[i].status != 8'h01) sb.fail($sformatf("read of %s after a core reset refused", name[i]));
      else if (f[i].rdata != value[i])
        sb.fail($sformatf("%s reads %08x after a core reset, reset value %08x", name[i], f[i].rdata,
                          value[i]));
  endtask

  task automatic ring_reset(input realtime length);
    ring_frame f;
    bit [31:0] value;
    pulse_reset("ring", length);

    // access in the first cycle after the reset
    f = new(8'h02, 8'h01, REG_RING_STATUS, 32'h0);
    u_ring.post(f);
    while (!f.done) @(negedge clk_ring);
    if (!f.lost && f.status == 8'h01 && f.rdata[0] != 1'b1)
      sb.fail($sformatf("RING_STATUS %08x in the first access after rst_ring_n", f.rdata));
    u_ring.refused_reset_ok = 1;
    do begin
      f = new(8'h02, 8'h01, REG_ID, 32'h0);
      u_ring.access(f);
    end while (f.status != 8'h01);
    u_ring.refused_reset_ok = 0;
    reg_read(REG_RING_STATUS, value);
    if (value != 32'h1) sb.fail($sformatf("RING_STATUS %08x after rst_ring_n", value));
    reg_write(REG_RING_STATUS, 32'h1);
    check_reg(REG_RING_STATUS, 32'h0, "RING_STATUS after clearing");
    check_reg(REG_TICK_DIV, 32'(run_tick_div), "TICK_DIV across rst_ring_n");
  endtask

  // waits until the port shows the given beat of a cell or packet
  task automatic wait_cell_in_beat(input int k);
    int guard;
    guard = 0;
    do begin
      @(negedge clk_cell);
      guard++;
    end while (u_cell_in.present_beat != k && guard < 2000);
  endtask

  task automatic wait_pkt_out_beat(input int k);
    int guard;
    guard = 0;
    do begin
      @(negedge clk_pkt);
      guard++;
    end while (u_pkt_out.present_beat != k && guard < 5000);
  endtask

  task automatic wait_pkt_in_beat(input int k);
    int guard;
    guard = 0;
    do begin
      @(negedge clk_pkt);
      guard++;
    end while (u_pkt_in.present_beat != k && guard < 5000);
  endtask

  task automatic wait_cell_out_last_beat();
    int guard;
    guard = 0;
    do begin
      @(negedge clk_cell);
      guard++;
    end while (u_cell_out.count != 25 && guard < 20000);
  endtask

  task automatic wait_pkt_out_last_beat();
    int guard;
    guard = 0;
    do begin
      @(negedge clk_pkt);
      guard++;
    end while (!(u_pkt_out.bytes_left() > 0 && u_pkt_out.bytes_left() <= 2) && guard < 20000);
  endtask

  // traffic for the reset runs: eight connections on four bundles with short timers
  task automatic start_reset_traffic();
    plan_connections(0, 5, 3);
    configure(9, 8, 8);
    u_pkt_out.mode = 1;
    u_pkt_out.ready_percent = 85;
    u_cell_out.mode = 1;
    u_cell_out.ready_percent = 85;
    for (int c = 0; c < 6; c++) sb.fwd_conns.push_back(c);
    for (int b = 0; b < 3; b++) sb.rev_bundles.push_back(b);
    sb.fwd_budget = -1;
    sb.rev_budget = -1;
    sb.rev_payload_min = 40;
    sb.rev_payload_max = 300;
  endtask

  task automatic finish_reset_traffic();
    stop_traffic();
    reg_write(REG_TICK_DIV, 32'd0);
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;
    wait_delivered(60000.0, test_name);
    #(5000.0);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int cells_total;
    real ingress;
    real egress;
    if (!$value$plusargs("cells=%d", cells_total)) cells_total = 460;
    plan_connections(0, CONNS - 1, sb.bundles);
    configure(83, 1500, 1500);
    sb.model_check = 1;
    u_cell_out.mode = 0;
    u_pkt_out.mode = 0;

    // a slow ATM neighbor, to see the egress figure fail
    if ($value$plusargs("cell_out_ready_percent=%d", u_cell_out.ready_percent)) u_cell_out.mode = 1;
    for (int c = 0; c < CONNS; c++) sb.fwd_conns.push_back(c);
    for (int b = 0; b < sb.bundles; b++) sb.rev_bundles.push_back(b);
    sb.fwd_gap = 0;
    sb.fwd_budget = cells_total;
    sb.rev_budget = -1;
    sb.rev_payload_min = 200;
    sb.rev_payload_max = 512;

    // sustained window
    fork
      begin
        while (sb.cells_completed < 150) @(negedge clk_cell);
        u_cell_in.measure = 1;
      end
      begin
        while (sb.cells_seen < 40) @(negedge clk_cell);
        u_cell_out.measure = 1;
        u_pkt_in.measure = 1;
      end
    join
    while (sb.cells_completed < cells_total - 5) @(negedge clk_cell);
    u_cell_in.measure = 0;
    u_cell_out.measure = 0;
    u_pkt_in.measure = 0;
    sb.rev_budget = 0;

    ingress = (u_cell_in.measured_cells > 1) ?
      real'(u_cell_in.last_soc_cycle - u_cell_in.first_soc_cycle) / (u_cell_in.measured_cells - 1) : 999.0;
    egress = (u_cell_out.measured_cells > 1) ?
      real'(u_cell_out.last_soc_cycle - u_cell_out.first_soc_cycle) / (u_cell_out.measured_cells - 1) : 999.0;
    $display("FIGURE ingress_cell_cycles %0.3f", ingress);
    $display("FIGURE egress_cell_cycles %0.3f", egress);
    sb.note($sformatf("window: %0d ingress cells, %0d egress cells, cell_in_ready low %0d cycles",
                      u_cell_in.measured_cells, u_cell_out.measured_cells, u_cell_in.ready_low_cycles));
    sb.note($sformatf("pkt_in in the window: %0d cycles held by pkt_in_ready, %0d cycles idle",
                      u_pkt_in.stall_cycles, u_pkt_in.idle_cycles));
    if (ingress > 26.0) sb.fail($sformatf("ingress_cell_cycles %0.3f is over 26", ingress));
    if (egress > 26.0) sb.fail($sformatf("egress_cell_cycles %0.3f is over 26", egress));
    if (u_cell_in.ready_low_cycles != 0)
      sb.fail($sformatf("cell_in_ready fell for %0d cycles in the sustained window",
                        u_cell_in.ready_low_cycles));

    // drain: a tick every core cycle ends the long timers soon
    stop_traffic();
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(150000.0, "workload");
    #(3000.0);
    check_counters("workload");
    begin
      bit [31:0] close_size;
      bit [31:0] close_timer;
      bit [31:0] close_pool;
      bit [31:0] min_free;
      reg_read(REG_CLOSE_SIZE, close_size);
      reg_read(REG_CLOSE_TIMER, close_timer);
      reg_read(REG_CLOSE_POOL, close_pool);
      reg_read(REG_MIN_FREE_PAGES, min_free);
      sb.note($sformatf("closes: size %0d, timer %0d, pool %0d; fewest free pages %0d", close_size,
                        close_timer, close_pool, min_free));
      if (close_size + close_timer + close_pool != 32'(sb.packets_seen))
        sb.fail($sformatf("close counters add to %0d, %0d packets seen",
                          close_size + close_timer + close_pool, sb.packets_seen));
      check_reg(REG_FREE_PAGES, 32'd128, "FREE_PAGES after the drain");
      check_reg(REG_PAGE_WAITS, 32'd0, "PAGE_WAITS with the MAC always ready");
    end
  endtask

  // RUN: POOL RESERVE
  task automatic run_pool_reserve();
    bit [31:0] value;
    int fill;
    int needy;
    fill = sb.bundles - 2;
    needy = sb.bundles - 1;
    for (int b = 0; b < sb.bundles; b++) begin
      want_bundle_enable[b] = 1;
      want_match[b] = 1;
    end
    for (int c = 0; c < fill; c++) begin
      want_conn[c] = 1;
      want_pack[c] = 1;
      want_bundle[c] = c;
    end
    want_conn[needy] = 1;
    want_bundle[needy] = needy;
    configure(83, 2000, 2000);
    sb.model_check = 1;
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;

    // all bundles but the last two fill the pool evenly, then the empty last bundle needs a page
    for (int c = 0; c < fill; c++) sb.fwd_conns.push_back(c);
    sb.fwd_in_turn = 1;
    sb.li_min = 20;
    u_cell_in.measure = 1;
    sb.fwd_budget = 200;
    wait_forward_idle();
    reg_read(REG_MIN_FREE_PAGES, value);
    sb.note($sformatf("fewest free pages before the needy bundle: %0d", value));
    if (value >= 32'(sb.bundles + 8)) sb.fail($sformatf("the pool never reached the reserve (%0d)", value));
    sb.fwd_conns.push_back(needy);
    sb.fwd_budget = 60;
    wait_forward_idle();
    u_cell_in.measure = 0;
    if (u_cell_in.ready_low_cycles != 0)
      sb.fail($sformatf("cell_in_ready fell for %0d cycles with the needy bundle",
                        u_cell_in.ready_low_cycles));
    check_reg(REG_PAGE_WAITS, 32'd0, "PAGE_WAITS with the needy bundle");

    // burst over every bundle: each connection completes a 47-of-48-byte held minicell and
    // adds eleven 4-byte ones, two new pages a bundle
    post_write(REG_CONN_CFG + 16'(fill), {1'b1, 25'd0, 6'(fill)});
    u_ring.flush();
    sb.fwd_conns.delete();
    for (int c = 0; c < sb.bundles; c++) sb.fwd_conns.push_back(c);
    sb.li_min = 0;
    sb.fwd_budget = 120;
    wait_forward_idle();
    for (int c = 0; c < sb.bundles; c++) flush_sender(c);
    wait_forward_idle();
    for (int c = 0; c < sb.bundles; c++) begin
      sb.sender[c].add(44);
      repeat (11) sb.sender[c].add(0);
      push_cell(c);
    end
    for (int c = 0; c < sb.bundles; c++) push_cell(c);
    u_cell_in.ready_low_cycles = 0;
    u_cell_in.measure = 1;
    wait_forward_idle();
    u_cell_in.measure = 0;
    if (u_cell_in.ready_low_cycles != 0)
      sb.fail($sformatf("cell_in_ready fell for %0d cycles in the page burst", u_cell_in.ready_low_cycles));
    check_reg(REG_PAGE_WAITS, 32'd0, "PAGE_WAITS after the page burst");
    reg_read(REG_CLOSE_POOL, value);
    if (value == 0) sb.fail("no pool-pressure close");

    // the MAC stops: the pool runs dry, appends wait, and everything arrives once it resumes
    u_pkt_out.mode = 2;
    sb.fwd_budget = 220;
    begin
      realtime t_end;
      t_end = $realtime + 250000.0;
      while (sb.fwd_budget != 0 && $realtime < t_end) #(1000.0);
      #(20000.0);
    end
    reg_read(REG_FREE_PAGES, value);
    sb.note($sformatf("free pages with the MAC stopped: %0d", value));
    // an append waits only for a page that is not there, so the pool must be empty by now
    if (value != 0) sb.fail($sformatf("%0d pages free while appends wait for a page", value));
    u_pkt_out.mode = 1;
    u_pkt_out.ready_percent = 50;
    #(20000.0);
    u_pkt_out.mode = 0;
    stop_traffic();
    reg_read(REG_PAGE_WAITS, value);
    if (value == 0) sb.fail("no page wait with the MAC stopped");
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(150000.0, "pool after the MAC stop");
    #(3000.0);
    check_counters("pool_reserve");
    check_reg(REG_FREE_PAGES, 32'd128, "FREE_PAGES after the drain");

    // tiny packets close by timer while the MAC is stopped, so that every closed-packet
    // descriptor is taken and freed again in a new order
    reg_write(REG_TICK_DIV, 32'd9);
    reg_write(REG_BUNDLE_TIMEOUT, 32'd2);
    u_pkt_out.mode = 2;
    sb.li_min = 0;
    sb.fwd_budget = 96;
    wait_forward_idle();
    #(20000.0);
    u_pkt_out.mode = 0;
    stop_traffic();
    wait_delivered(150000.0, "pool after the descriptor run");
    #(3000.0);
    check_counters("pool_reserve descriptors");
    check_reg(REG_FREE_PAGES, 32'd128, "FREE_PAGES after the descriptor run");
  endtask

  // RUN: CELLS A, B, A
  task automatic run_aba_bypass();
    int a;
    int b;
    int c;
    a = 1;
    b = 2;
    c = 3;
    plan_connections(1, 3, 3);
    configure(83, 3000, 3000);
    sb.model_check = 1;
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;

    // A A A with 47 bytes held across every cell
    repeat (12) sb.sender[a].add(44);
    flush_sender(a);

    // A B A, B holding nothing
    for (int i = 0; i < 4; i++) begin
      sb.sender[a].add(44);
      sb.sender[a].add(43);
      sb.sender[b].add(43);
      push_cell(a);
      push_cell(b);
      push_cell(a);
      flush_sender(a);
    end

    // A B A with B holding too, and A B C A
    for (int i = 0; i < 4; i++) begin
      sb.sender[a].add(44);
      sb.sender[a].add(40);
      sb.sender[b].add(44);
      sb.sender[b].add(44);
      sb.sender[c].add(44);
      sb.sender[c].add(30);
      push_cell(a);
      push_cell(b);
      push_cell(a);
      push_cell(b);
      push_cell(c);
      push_cell(a);
      push_cell(c);
      flush_sender(a);
      flush_sender(b);
      flush_sender(c);
    end
    wait_forward_idle();

    // with a backlog in the ingress FIFO: the MAC stops until cells queue, then resumes, so
    // the extractor reads the queued cells of A, B and C back to back
    sb.fwd_conns.push_back(a);
    sb.fwd_conns.push_back(b);
    sb.fwd_conns.push_back(c);
    sb.li_min = 36;
    sb.fwd_budget = -1;
    for (int round = 0; round < 7; round++) begin
      int guard;
      u_pkt_out.mode = 2;
      guard = 0;
      while (guard < 12000 && !(u_cell_in.busy() && !cell_in_ready)) begin
        @(negedge clk_cell);
        guard++;
      end
      repeat (sb.test_random.range(300, 40)) @(negedge clk_cell);
      u_pkt_out.mode = 0;
      repeat (sb.test_random.range(200, 80)) @(negedge clk_cell);
    end
    stop_traffic();
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(100000.0, "A B A with backlog");
    #(3000.0);
    check_counters("aba_bypass");
  endtask

  // RUN: RECONFIGURE
  task automatic run_reconfigure();
    int a;
    int b;
    int both_seen[2];
    a = 1;
    b = 3;
    plan_connections(1, 6, 3);
    configure(9, 30, 30);
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;

    // disable and enable while A holds 47 bytes
    flush_sender(a);
    sb.sender[a].add(44);
    sb.sender[a].add(20);
    push_cell(a);
    wait_forward_idle();
    #(2000.0);
    reg_write(REG_CONN_CFG + 16'(a), 32'h0);
    push_cell(a);
    wait_forward_idle();
    #(2000.0);
    reg_write(REG_CONN_CFG + 16'(a), {1'b1, 25'd0, 6'(want_bundle[a])});
    sb.sender[a].add(10);
    flush_sender(a);
    wait_forward_idle();

    // a rewrite with the same value also empties the connection
    sb.sender[a].add(44);
    sb.sender[a].add(12);
    push_cell(a);
    wait_forward_idle();
    #(2000.0);
    reg_write(REG_CONN_CFG + 16'(a), {1'b1, 25'd0, 6'(want_bundle[a])});
    flush_sender(a);
    wait_forward_idle();
    wait_delivered(20000.0, "disable and enable");

    // A CONN_CFG write swept across the processing and save of cell A1. A1 repeats the SN of
    // A0: when the write lands before A1 the connection is out of sync and takes A1 whole, so
    // the minicell it starts is completed by A2; when it lands later A1 counts an SN error and
    // its partial minicell must be gone. A write at A1's start may also drop the minicell.
    both_seen[0] = 0;
    both_seen[1] = 0;
    for (int k = 0; k < 20; k++) begin
      cell_item a0;
      cell_item a1;
      cell_item a2;
      minicell first;
      minicell straddling;
      minicell last;
      bit [31:0] errors_before;
      bit [31:0] errors_after;
      bit [31:0] out_before;
      bit [31:0] out_after;
      octets_t m;
      realtime offset;
      flush_sender(b);
      wait_forward_idle();
      #(1500.0);
      reg_read(REG_SN_ERRORS, errors_before);
      reg_read(REG_MINICELLS_OUT, out_before);
      sb.sender[b].add(43);
      a0 = sb.make_cell(b);
      sb.sender[b].sn = ~sb.sender[b].sn;
      m = sb.sender[b].build(20);
      first = new;
      first.conn = b;
      first.data = m;
      first.either = 1;
      sb.sender[b].queue_minicell(m);
      m = sb.sender[b].build(44);
      straddling = new;
      straddling.conn = b;
      straddling.data = m;
      straddling.either = 1;
      sb.sender[b].queue_minicell(m);
      m = sb.sender[b].build(17);
      last = new;
      last.conn = b;
      last.data = m;
      sb.sender[b].queue_minicell(m);
      a1 = sb.make_cell(b);
      a2 = sb.make_cell(b);
      a1.model_skip = 1;
      a2.model_skip = 1;
      sb.cell_queue.push_back(a0);
      sb.cell_queue.push_back(a1);
      sb.cell_queue.push_back(a2);
      while (u_cell_in.current != a1) @(negedge clk_cell);
      offset = 40.0 * k - 200.0;
      if (offset > 0) #(offset);
      begin
        ring_frame f;
        f = new(8'h01, 8'h01, REG_CONN_CFG + 16'(b), {1'b1, 25'd0, 6'(want_bundle[b])});
        u_ring.post(f);
        while (!f.done) @(negedge clk_ring);
      end
      wait_forward_idle();
      sb.fwd_expected[b].push_back(first);
      sb.fwd_expected[b].push_back(straddling);
      sb.fwd_expected[b].push_back(last);
      sb.extractor.valid[b] = 1;
      sb.extractor.sync[b] = 1;
      sb.extractor.sn_last[b] = a2.payload[0][1];
      sb.extractor.held[b].delete();
      #(8000.0);
      reg_read(REG_SN_ERRORS, errors_after);
      reg_read(REG_MINICELLS_OUT, out_after);
      sb.extractor.counts[CNT_CELLS_IN] += 2;
      sb.extractor.counts[CNT_SN_ERRORS] += int'(errors_after - errors_before);
      sb.extractor.counts[CNT_MINICELLS_OUT] += int'(out_after - out_before) - 1;
      if (!last.delivered) sb.fail($sformatf("sweep %0d: the minicell after A2's OSF is missing", k));
      if (errors_after - errors_before > 1)
        sb.fail($sformatf("sweep %0d: %0d SN errors", k, errors_after - errors_before));
      else if (errors_after != errors_before && straddling.delivered)
        sb.fail($sformatf("sweep %0d: A1 counted an SN error but its held minicell was joined", k));
      both_seen[straddling.delivered]++;
      if (sb.verbose) sb.note($sformatf("sweep %0d: offset %0.0f ns, SN error %0d, joined %0d", k,
                                        offset, errors_after - errors_before, straddling.delivered));
    end
    sb.note($sformatf("CONN_CFG sweep: joined %0d times, emptied %0d times", both_seen[1], both_seen[0]));
    if (both_seen[0] == 0 || both_seen[1] == 0)
      sb.fail("the CONN_CFG sweep did not reach both sides of the cell");

    // PACK_CFG write empties the partial cell and restarts SN
    begin
      octets_t body;
      octets_t m;
      minicell dropped[$];
      for (int i = 0; i < 2; i++) begin
        m = sb.packer_sender[5].build(10);
        body.push_back(8'd5);
        foreach (m[j]) body.push_back(m[j]);
      end
      push_packet(sb.bundle_packet(want_bundle[5], body));
      wait_reverse_idle();
      #(1000.0);
      foreach (sb.rev_expected[5][i]) dropped.push_back(sb.rev_expected[5][i]);
      if (dropped.size() != 2) sb.fail("PACK_CFG case: the packet gave no minicells");
      reg_write(REG_PACK_CFG + 16'd5, 32'h8000_0000);
      for (int i = 0; i < 3; i++) push_packet(sb.make_packet(want_bundle[5], 60, 200).data);
      wait_reverse_idle();
      wait_delivered(20000.0, "PACK_CFG rewrite");
      foreach (dropped[i])
        if (dropped[i].delivered) sb.fail("a minicell of an emptied partial cell was sent");
    end

    // BUNDLE_CFG disable closes the open packet, counted by no close counter
    begin
      bit [31:0] closes_before[3];
      bit [31:0] closes_after[3];
      int packets_before;
      realtime t_off;
      #(5000.0);
      reg_read(REG_CLOSE_SIZE, closes_before[0]);
      reg_read(REG_CLOSE_TIMER, closes_before[1]);
      reg_read(REG_CLOSE_POOL, closes_before[2]);
      packets_before = sb.packets_seen;
      sb.sender[3].add(10);
      flush_sender(3);
      wait_forward_idle();
      #(300.0);
      t_off = $realtime;
      reg_write(REG_BUNDLE_CFG + 16'(want_bundle[3]), 32'h0);
      #(1000.0);
      if (sb.packets_seen != packets_before + 1)
        sb.fail("disabling the bundle did not send its open packet");
      reg_read(REG_CLOSE_SIZE, closes_after[0]);
      reg_read(REG_CLOSE_TIMER, closes_after[1]);
      reg_read(REG_CLOSE_POOL, closes_after[2]);
      if (closes_after[0] != closes_before[0] || closes_after[1] != closes_before[1] ||
          closes_after[2] != closes_before[2])
        sb.fail("the close by disable was counted");
      if ($realtime - t_off > 3600.0) sb.note("bundle disable took longer than the timer");
      sb.sender[3].add(20);
      flush_sender(3);
      wait_forward_idle();
      #(2000.0);
      reg_write(REG_BUNDLE_CFG + 16'(want_bundle[3]), 32'h8000_0000);
      sb.sender[3].add(20);
      sb.sender[4].add(20);
      flush_sender(3);
      flush_sender(4);
      wait_forward_idle();
      wait_delivered(20000.0, "bundle re-enable");
    end

    // MATCH_CFG disable turns packets into port misses
    reg_write(REG_MATCH_CFG + 16'(want_bundle[1]), {16'h0000, 16'hA000 + 16'(want_bundle[1])});
    push_packet(sb.make_packet(want_bundle[1], 60, 100).data);
    wait_reverse_idle();
    #(1000.0);
    reg_write(REG_MATCH_CFG + 16'(want_bundle[1]), {16'h8000, 16'hA000 + 16'(want_bundle[1])});
    push_packet(sb.make_packet(want_bundle[1], 60, 100).data);
    wait_reverse_idle();

    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(20000.0, "reconfigure");
    #(3000.0);
    check_counters("reconfigure");
  endtask

  // RUN: RANDOM START
  // The stores are left full of partial minicells, partial cells and pages, then all resets
  // come together at random lengths and phases.
  task automatic run_random_start();
    check_reg(REG_FREE_PAGES, 32'd128, "FREE_PAGES after power-up");
    check_reg(REG_MIN_FREE_PAGES, 32'd128, "MIN_FREE_PAGES after power-up");
    check_counters("power-up");
    start_reset_traffic();
    sb.li_min = 30;
    for (int round = 0; round < 3; round++) begin
      realtime length[4];
      realtime skew[4];
      #(sb.test_random.range(15000, 5000) * 1.0);

      // Round 0 starts the core reset while the last beat of a cell is on cell_out, round 1 while
      // the last beat of a packet is on pkt_out, so that it ends on the port after the block has
      // cleared its counters. The other resets come late enough for that beat to be taken.
      if (round == 0) wait_cell_out_last_beat();
      if (round == 1) wait_pkt_out_last_beat();
      sb.fwd_pause = 1;
      sb.rev_pause = 1;
      u_ring.refused_reset_ok = 1;
      length[0] = CORE_RESET_NS + sb.test_random.range(200, 0);
      length[1] = CELL_RESET_NS + sb.test_random.range(200, 0);
      length[2] = PKT_RESET_NS + sb.test_random.range(200, 0);
      length[3] = RING_RESET_NS + sb.test_random.range(200, 0);
      for (int i = 0; i < 4; i++) skew[i] = sb.test_random.range(60000, 0) / 1000.0;
      if (round < 2) begin
        skew[0] = 0.0;
        for (int i = 1; i < 4; i++) skew[i] += 60.0;
      end
      fork
        begin
          #(skew[0]);
          pulse_reset("core", length[0]);
        end
        begin
          #(skew[1]);
          pulse_reset("cell", length[1]);
        end
        begin
          #(skew[2]);
          pulse_reset("pkt", length[2]);
        end
        begin
          #(skew[3]);
          pulse_reset("ring", length[3]);
        end
      join
      restore_after_core_reset(0);
      #(2000.0);
      check_counters($sformatf("after reset %0d", round));
      sb.fwd_pause = 0;
      sb.rev_pause = 0;
    end

    // all four at their minimum lengths, asserted in one instant
    #(8000.0);
    sb.fwd_pause = 1;
    sb.rev_pause = 1;
    u_ring.refused_reset_ok = 1;
    fork
      pulse_reset("core", CORE_RESET_NS);
      pulse_reset("cell", CELL_RESET_NS);
      pulse_reset("pkt", PKT_RESET_NS);
      pulse_reset("ring", RING_RESET_NS);
    join
    restore_after_core_reset(0);
    #(2000.0);
    check_counters("after the minimum-length resets");
    sb.fwd_pause = 0;
    sb.rev_pause = 0;
    finish_reset_traffic();
  endtask

  // RUN: RESETS
  task automatic run_resets();
    string domains[4];
    domains[0] = "cell";
    domains[1] = "pkt";
    domains[2] = "ring";
    domains[3] = "core";
    start_reset_traffic();

    // The first cell on cell_out is cut by a cell reset, so that the packer's SN moves on before
    // any cell has left the block.
    while (!cell_out_valid) @(negedge clk_cell);
    repeat (sb.test_random.range(20, 0)) @(negedge clk_cell);
    pulse_reset("cell", CELL_RESET_NS);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) begin
        #(sb.test_random.range(5000, 2500) * 1.0);
        case (domains[i])
          "cell": pulse_reset("cell", CELL_RESET_NS);
          "pkt": pulse_reset("pkt", PKT_RESET_NS);
          "ring": ring_reset(RING_RESET_NS);
          default: begin
            int truncated;
            truncated = sb.packets_truncated;
            wait_pkt_out_beat(sb.test_random.range(12, 2));
            core_reset(CORE_RESET_NS);
            #(2000.0);
            if (sb.packets_truncated != truncated + 1)
              sb.fail("the core reset in mid-packet gave no truncated packet");
          end
        endcase
      end
    end
    finish_reset_traffic();
  endtask

  // RUN: RESET PHASES
  task automatic run_reset_phases();
    start_reset_traffic();
    #(4000.0);
    for (int k = 0; k < 26; k++) begin
      wait_cell_in_beat(k);
      #((k * 0.97) - (CELL_PERIOD * $floor(k * 0.97 / CELL_PERIOD)));
      pulse_reset("cell", CELL_RESET_NS);
      #(1800.0);
    end
    for (int k = 0; k < 20; k++) begin
      if (k % 2 == 0) wait_pkt_in_beat(k);
      else wait_pkt_out_beat(k);
      #(k * 0.73);
      pulse_reset("pkt", PKT_RESET_NS);
      #(1800.0);
    end
    for (int k = 0; k < 12; k++) begin
      ring_frame f;
      f = new(8'h02, 8'h01, REG_CELLS_IN, 32'h0);
      u_ring.post(f);
      repeat (k + 1) @(negedge clk_ring);
      #(k * 1.3);
      ring_reset(RING_RESET_NS);
      #(600.0);
    end
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 0) wait_cell_in_beat(3 * k);
      else wait_pkt_out_beat(k);
      #(k * 0.61);
      core_reset(CORE_RESET_NS);
      #(2500.0);
    end
    finish_reset_traffic();
  endtask

  // RUN: CPS ERRORS
  task automatic run_cps_errors();
    cell_item item;
    plan_connections(0, 5, 3);
    want_conn[6] = 1;
    want_bundle[6] = 1;
    want_conn[7] = 1;
    want_bundle[7] = 9;
    configure(9, 20, 20);
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;

    // beats before the first soc, and a cell cut short by the next soc
    item = sb.make_cell(0);
    item.stray = 1;
    sb.cell_queue.push_back(item);
    item = sb.make_cell(0);
    item.cut_at = 11;
    sb.cell_queue.push_back(item);

    // random stream with errors injected at random
    for (int n = 0; n < 260; n++) begin
      int c;
      int kind;
      c = sb.test_random.range(7, 0);
      while (sb.sender[c].pending() < 47 && sb.test_random.range(9, 0) != 0) begin
        int li;
        kind = sb.test_random.range(99, 0);
        li = sb.test_random.range(44, 0);
        if (kind < 4) sb.sender[c].add(li, 1);
        else if (kind < 7) sb.sender[c].add(sb.test_random.range(63, 45));
        else sb.sender[c].add(li);
      end
      item = sb.make_cell(c);
      kind = sb.test_random.range(99, 0);
      if (kind < 4) begin
        item.payload[0] = item.payload[0] ^ 8'h01;
      end else if (kind < 7) begin
        item.payload[0] = make_stf(6'(sb.test_random.range(63, 48)), item.payload[0][1]);
      end else if (kind < 11) begin
        continue;
      end else if (kind < 15 && item.payload[0][7:2] > 0 && item.payload[0][7:2] < 47) begin
        item.payload[0] = make_stf(6'(sb.test_random.range(46, 0)), item.payload[0][1]);
      end
      if (sb.test_random.range(19, 0) == 0) item.gap = sb.test_random.range(60, 1);
      sb.cell_queue.push_back(item);
    end
    wait_forward_idle();
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(30000.0, "cps_errors");
    #(3000.0);
    check_counters("cps_errors");
  endtask

  // RUN: TRUNCATED
  task automatic run_truncated();
    octets_t p;
    octets_t body;
    octets_t m;
    plan_connections(0, 7, 4);
    want_pack[7] = 0;
    configure(9, 20, 20);
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;

    // beats before the first sop
    begin
      packet_item item;
      item = sb.make_packet(0, 40, 80);
      item.stray = 1;
      sb.packet_queue.push_back(item);
    end
    push_packet(sb.make_packet(0, 100, 200).data);

    // header faults
    p = sb.make_packet(1, 60, 120).data;
    p[0] = 8'h65;
    sb.fix_checksum(p);
    push_packet(p);
    p = sb.make_packet(1, 60, 120).data;
    p[0] = 8'h46;
    sb.fix_checksum(p);
    push_packet(p);
    p = sb.make_packet(1, 60, 120).data;
    p[9] = 8'd6;
    sb.fix_checksum(p);
    push_packet(p);
    p = sb.make_packet(1, 60, 120).data;
    p[11] = p[11] ^ 8'h10;
    push_packet(p);
    body.delete();
    push_packet(sb.bundle_packet(2, body)[0:23]);
    p = sb.bundle_packet(2, body);
    p[3] = 8'd31;
    p = p[0:30];
    sb.fix_checksum(p);
    push_packet(p);
    p = sb.make_packet(2, 60, 120).data;
    p[23] = p[23] ^ 8'h40;
    push_packet(p);

    // entry faults after good minicells
    for (int kind = 0; kind < 4; kind++) begin
      body.delete();
      for (int i = 0; i < 3; i++) begin
        m = sb.packer_sender[i].build(sb.test_random.range(30, 0));
        body.push_back(8'(i));
        foreach (m[j]) body.push_back(m[j]);
      end
      case (kind)
        0: m = sb.packer_sender[1].build(12, 1);
        1: m = sb.packer_sender[1].build(sb.test_random.range(63, 45));
        3: begin
          // CID 0 with a good HEC, which a cell would read as padding
          m = sb.packer_sender[1].build(12);
          m[0] = 8'h00;
          m[2][4:0] = hec5(8'h00, m[1][7:2], {m[1][1:0], m[2][7:5]});
        end
        default: m = sb.packer_sender[1].build(12);
      endcase
      body.push_back(kind == 2 ? 8'(64 + sb.test_random.range(191, 0)) : 8'd1);
      foreach (m[j]) body.push_back(m[j]);
      m = sb.packer_sender[1].build(8);
      body.push_back(8'd1);
      foreach (m[j]) body.push_back(m[j]);
      push_packet(sb.bundle_packet(0, body));
    end

    // A connection byte of 64 or more at the start of a word, before a header that is bad too.
    // The rest of the packet is dropped unread, so only BAD_ENTRY counts.
    for (int kind = 0; kind < 3; kind++) begin
      body.delete();
      case (kind)
        0: m = sb.sender[2].build(12, 1);
        1: m = sb.sender[2].build(50);
        default: begin
          m = sb.sender[2].build(12);
          m[0] = 8'h00;
          m[2][4:0] = hec5(8'h00, m[1][7:2], {m[1][1:0], m[2][7:5]});
        end
      endcase
      body.push_back(8'(64 + 70 * kind));
      foreach (m[j]) body.push_back(m[j]);
      m = sb.sender[2].build(8);
      body.push_back(8'd2);
      foreach (m[j]) body.push_back(m[j]);
      push_packet(sb.bundle_packet(2, body));
    end

    // cut by eop inside a minicell, and exactly at an entry boundary
    p = sb.make_packet(3, 200, 300).data;
    push_packet(p[0:p.size() - 8]);
    body.delete();
    m = sb.packer_sender[3].build(30);
    body.push_back(8'd3);
    foreach (m[j]) body.push_back(m[j]);
    p = sb.bundle_packet(1, body);
    m = sb.packer_sender[3].build(30);
    body.push_back(8'd3);
    foreach (m[j]) body.push_back(m[j]);
    p[2] = sb.bundle_packet(1, body)[2];
    p[3] = sb.bundle_packet(1, body)[3];
    sb.fix_checksum(p);
    push_packet(p);

    // cut by the total length inside a minicell, and Ethernet padding after a whole one
    p = sb.make_packet(2, 150, 250).data;
    begin
      bit [15:0] length;
      length = {p[2], p[3]} - 16'd5;
      p[2] = length[15:8];
      p[3] = length[7:0];
      sb.fix_checksum(p);
    end
    push_packet(p);
    p = sb.make_packet(2, 10, 20).data;
    repeat (sb.test_random.range(30, 9)) p.push_back(8'(sb.test_random.word()));
    push_packet(p);

    // odd byte counts
    for (int i = 0; i < 6; i++) begin
      body.delete();
      m = sb.packer_sender[4].build(2 * sb.test_random.range(20, 0));
      body.push_back(8'd4);
      foreach (m[j]) body.push_back(m[j]);
      push_packet(sb.bundle_packet(2, body));
    end

    // a sop inside a packet ends the old one there
    p = sb.make_packet(3, 200, 300).data;
    push_packet(p, 0, 60);
    push_packet(sb.make_packet(3, 100, 200).data);

    // the packer's connection 7 is disabled
    body.delete();
    m = sb.packer_sender[7].build(20);
    body.push_back(8'd7);
    foreach (m[j]) body.push_back(m[j]);
    push_packet(sb.bundle_packet(3, body));

    // connection 5 holds 40 bytes, a 48-byte minicell fills the cell and is then cut by eop
    body.delete();
    m = sb.packer_sender[5].build(32);
    body.push_back(8'd5);
    foreach (m[j]) body.push_back(m[j]);
    m = sb.packer_sender[5].build(0);
    body.push_back(8'd5);
    foreach (m[j]) body.push_back(m[j]);
    push_packet(sb.bundle_packet(2, body));
    body.delete();
    m = sb.packer_sender[5].build(44);
    body.push_back(8'd5);
    foreach (m[j]) body.push_back(m[j]);
    p = sb.bundle_packet(2, body);
    push_packet(p[0:32 + 1 + 20]);
    for (int i = 0; i < 3; i++) push_packet(sb.make_packet(2, 60, 150).data);
    for (int i = 0; i < 20; i++) push_packet(sb.make_packet(sb.test_random.range(3, 0), 33, 512).data);

    wait_reverse_idle();
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(30000.0, "truncated");

    // Runs of one-beat runts between short packets while a slow ATM neighbor keeps the packet
    // ingress FIFO near full. Each runt is a whole FIFO word, so the FIFO fills at a word a beat
    // rather than one every two beats, and a beat taken without room shows as a runt missing
    // from PKT_DROPPED.
    u_cell_out.mode = 1;
    u_cell_out.ready_percent = 50;
    u_pkt_in.stall_cycles = 0;
    u_pkt_in.measure = 1;
    for (int i = 0; i < 40; i++) begin
      push_packet(sb.make_packet(i % 4, 30, 90).data);
      repeat (sb.test_random.range(16, 4)) begin
        octets_t runt;
        repeat (sb.test_random.range(2, 1)) runt.push_back(8'(sb.test_random.word()));
        push_packet(runt);
      end
    end
    wait_reverse_idle();
    u_pkt_in.measure = 0;
    if (u_pkt_in.stall_cycles == 0) sb.fail("pkt_in_ready never fell while runts arrived");
    u_cell_out.mode = 0;
    wait_delivered(40000.0, "runts");
    #(3000.0);
    check_counters("truncated");
  endtask

  // RUN: RING
  ring_frame f_probe;

  // The pass-through registers are cleared by rst_ring_n, so the ring output is all zero
  // during the reset and until the first byte after it has crossed the node.
  task automatic ring_reset_output_check();
    int bad;
    bad = 0;
    ring_idle_noise = 1'b1;
    repeat (20) @(negedge clk_ring);
    fork
      pulse_reset("ring", 320.0);
      begin
        #(1.0);
        while (!rst_ring_n) begin
          @(negedge clk_ring);
          if (ring_out_valid || ring_out_sof || ring_out_data != 8'h00) bad++;
        end
      end
    join
    repeat (15) begin
      @(negedge clk_ring);
      if (ring_out_valid || ring_out_sof || ring_out_data != 8'h00) bad++;
    end
    ring_idle_noise = 1'b0;
    if (bad != 0) sb.fail($sformatf("ring output not zero in %0d cycles during or after rst_ring_n", bad));
    u_ring.refused_reset_ok = 1;
    do begin
      f_probe = new(8'h02, 8'h01, REG_ID, 32'h0);
      u_ring.access(f_probe);
    end while (f_probe.status != 8'h01);
    u_ring.refused_reset_ok = 0;
    reg_write(REG_RING_STATUS, 32'h1);
  endtask

  task automatic run_ring();
    bit [31:0] value;
    ring_frame f;
    ring_frame burst[$];


    // identity, reset values, register fields
    check_reg(REG_ID, ID_VALUE, "ID");
    check_reg(REG_TICK_DIV, 32'd83, "TICK_DIV reset value");
    check_reg(REG_BUNDLE_TIMEOUT, 32'd1000, "BUNDLE_TIMEOUT reset value");
    check_reg(REG_CU_TIMEOUT, 32'd200, "CU_TIMEOUT reset value");
    check_reg(REG_FREE_PAGES, 32'd128, "FREE_PAGES reset value");
    check_reg(REG_MIN_FREE_PAGES, 32'd128, "MIN_FREE_PAGES reset value");
    check_reg(REG_CONN_CFG + 16'd9, 32'd0, "CONN_CFG reset value");
    reg_read(REG_RING_STATUS, value);
    if (value != 32'h1) sb.fail($sformatf("RING_STATUS %08x after power-up", value));
    reg_write(REG_RING_STATUS, 32'h1);
    check_reg(REG_RING_STATUS, 32'h0, "RING_STATUS cleared");
    reg_write(REG_TICK_DIV, 32'hFFFF_1234);
    check_reg(REG_TICK_DIV, 32'h0000_1234, "TICK_DIV");
    reg_write(REG_CONN_CFG + 16'd9, 32'hFFFF_FFFF);
    check_reg(REG_CONN_CFG + 16'd9, 32'h8000_003F, "CONN_CFG fields");
    reg_write(REG_CONN_CFG + 16'd9, 32'h0);
    reg_write(REG_BUNDLE_CFG + 16'd5, 32'hFFFF_FFFF);
    check_reg(REG_BUNDLE_CFG + 16'd5, 32'h8000_0000, "BUNDLE_CFG fields");
    reg_write(REG_BUNDLE_CFG + 16'd5, 32'h0);
    reg_write(REG_BUNDLE_CFG + 16'(sb.bundles + 3), 32'h8000_0000);
    check_reg(REG_BUNDLE_CFG + 16'(sb.bundles + 3), 32'h0, "BUNDLE_CFG beyond BUNDLES");
    reg_write(REG_MATCH_CFG + 16'd7, 32'hFFFF_FFFF);
    check_reg(REG_MATCH_CFG + 16'd7, 32'h8000_FFFF, "MATCH_CFG fields");
    reg_write(REG_MATCH_CFG + 16'd7, 32'h0);
    reg_write(REG_PACK_CFG + 16'd7, 32'hFFFF_FFFF);
    check_reg(REG_PACK_CFG + 16'd7, 32'h8000_0000, "PACK_CFG fields");
    reg_write(REG_PACK_CFG + 16'd7, 32'h0);
    reg_write(REG_ATM_HEADER + 16'd7, 32'h1234_5678);
    check_reg(REG_ATM_HEADER + 16'd7, 32'h1234_5678, "ATM_HEADER read");
    reg_write(REG_BUNDLE_TIMEOUT, 32'h0001_0203);
    check_reg(REG_BUNDLE_TIMEOUT, 32'h0000_0203, "BUNDLE_TIMEOUT");
    reg_write(REG_CU_TIMEOUT, 32'h0004_0506);
    check_reg(REG_CU_TIMEOUT, 32'h0000_0506, "CU_TIMEOUT");
    for (int i = 0; i < 8; i++) begin
      bit [31:0] word;
      word = sb.test_random.word();
      reg_write(REG_TEMPLATE + 16'(8 * 63 + i), word);
      check_reg(REG_TEMPLATE + 16'(8 * 63 + i), word, "template word");
    end
    reg_write(REG_CELLS_IN, 32'h55);
    check_reg(REG_CELLS_IN, 32'h0, "CELLS_IN after a write");
    check_reg(16'h1200, 32'h0, "unmapped extractor address");
    reg_write(16'h6010, 32'hFFFF_FFFF);
    check_reg(16'h6010, 32'h0, "unit 6");
    check_reg(16'hE123, 32'h0, "unit 14");

    // frames that are not this node's accesses pass unchanged
    f = new(8'h01, 8'h02, REG_TICK_DIV, 32'h0000_0077);
    u_ring.access(f);
    f = new(8'h05, 8'h01, REG_TICK_DIV, 32'h0000_0066);
    u_ring.access(f);
    f = new(8'h01, 8'h01, REG_TICK_DIV, 32'h0000_0055);
    f.length = 7;
    u_ring.access(f);
    check_reg(REG_TICK_DIV, 32'h0000_1234, "TICK_DIV after frames that are not accesses");

    // a write cut after its decision point is performed
    f = new(8'h01, 8'h01, REG_TICK_DIV, 32'h0000_0044);
    f.length = 8;
    u_ring.access(f);
    check_reg(REG_TICK_DIV, 32'h0000_0044, "TICK_DIV after a write cut after B7");

    // a read cut after its decision point carries the data bytes that arrived
    f = new(8'h02, 8'h01, REG_ID, 32'h0000_0000);
    f.length = 6;
    u_ring.access(f);
    if (f.returned[4] != ID_VALUE[31:24] || f.returned[5] != ID_VALUE[23:16])
      sb.fail($sformatf("read cut after B5 returned %02x %02x", f.returned[4], f.returned[5]));

    // back-to-back frames: each is done or refused busy, and a refused one is not performed
    u_ring.auto_retry = 0;
    for (int i = 0; i < 24; i++) begin
      f = new((i % 3 == 2) ? 8'h02 : 8'h01, 8'h01, REG_TEMPLATE + 16'(8 * 62 + i % 8), sb.test_random.word());
      burst.push_back(f);
      u_ring.post(f);
    end
    u_ring.flush();
    u_ring.auto_retry = 1;
    begin
      bit [31:0] stored[8];
      bit known[8];
      int refused;
      refused = 0;
      foreach (burst[i]) begin
        int w;
        w = i % 8;
        if (burst[i].status == 8'h03) refused++;
        else if (burst[i].status != 8'h01)
          sb.fail($sformatf("back-to-back frame %0d returned %02x", i, burst[i].status));
        if (burst[i].bytes[0] == 8'h01 && burst[i].status == 8'h01) begin
          stored[w] = burst[i].data();
          known[w] = 1;
        end
        if (burst[i].bytes[0] == 8'h02 && burst[i].status == 8'h01 && known[w] &&
            burst[i].rdata != stored[w])
          sb.fail($sformatf("back-to-back read of word %0d gave %08x, last write %08x", w,
                            burst[i].rdata, stored[w]));
      end
      for (int w = 0; w < 8; w++)
        if (known[w]) check_reg(REG_TEMPLATE + 16'(8 * 62 + w), stored[w], "template word after the burst");
      sb.note($sformatf("back-to-back frames: %0d of %0d refused busy", refused, burst.size()));
    end

    // accesses while the core is in reset
    fork
      pulse_reset("core", 8000.0);
      begin
        #(500.0);
        f = new(8'h01, 8'h01, REG_TICK_DIV, 32'd99);
        u_ring.access(f);
        if (f.status != 8'h02) sb.fail($sformatf("write during rst_core_n returned %02x", f.status));
        f = new(8'h02, 8'h01, REG_ID, 32'h0);
        u_ring.access(f);
        if (f.status != 8'h02) sb.fail($sformatf("read during rst_core_n returned %02x", f.status));
        f = new(8'h02, 8'h01, REG_RING_STATUS, 32'h0);
        u_ring.access(f);
        if (f.status != 8'h01 || f.rdata != 32'h3)
          sb.fail($sformatf("RING_STATUS during rst_core_n: status %02x, %08x", f.status, f.rdata));
        f = new(8'h01, 8'h01, REG_RING_STATUS, 32'h1);
        u_ring.access(f);
      end
    join
    wait_core_ready();
    reg_read(REG_RING_STATUS, value);
    if (value != 32'h1) sb.fail($sformatf("RING_STATUS %08x after rst_core_n", value));
    reg_write(REG_RING_STATUS, 32'h1);
    check_reg(REG_RING_STATUS, 32'h0, "RING_STATUS cleared after rst_core_n");
    check_reg(REG_TICK_DIV, 32'd83, "TICK_DIV after rst_core_n");

    // template writes while the builder reads templates
    plan_connections(0, 3, 2);
    configure(9, 3, 3);
    u_pkt_out.mode = 0;
    sb.fwd_conns.push_back(0);
    sb.fwd_conns.push_back(2);
    sb.fwd_budget = -1;
    for (int i = 0; i < 30; i++) begin
      bit [31:0] word;
      word = sb.test_random.word();
      reg_write(REG_TEMPLATE + 16'(8 * 40 + i % 8), word);
      check_reg(REG_TEMPLATE + 16'(8 * 40 + i % 8), word, "template word under traffic");
    end
    stop_traffic();
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(20000.0, "ring");
    #(2000.0);
    check_counters("ring");
    // every bundle's port entry reads back as written
    for (int b = 0; b < sb.bundles; b++) begin
      reg_write(REG_MATCH_CFG + 16'(b), {b[0], 15'd0, 16'h5A00 ^ 16'(b * 16'h0111)});
    end
    for (int b = 0; b < sb.bundles; b++) begin
      check_reg(REG_MATCH_CFG + 16'(b), {b[0], 15'd0, 16'h5A00 ^ 16'(b * 16'h0111)}, "MATCH_CFG entry");
      reg_write(REG_MATCH_CFG + 16'(b), 32'h0);
    end
    ring_reset_output_check();
  endtask

  // RUN: TIMERS
  task automatic run_timers();
    realtime tick_ns;
    int packets_before;
    int cells_before;
    int pending[CONNS];
    int used[5];
    used[0] = 0;
    used[1] = 3;
    used[2] = sb.bundles / 2;
    used[3] = sb.bundles - 3;
    used[4] = sb.bundles - 1;
    foreach (used[i]) begin
      want_conn[used[i]] = 1;
      want_pack[used[i]] = 1;
      want_bundle[used[i]] = used[i];
      want_bundle_enable[used[i]] = 1;
      want_match[used[i]] = 1;
    end
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;
    for (int pass = 0; pass < 2; pass++) begin
      int tick_div;
      int timeout;
      tick_div = (pass == 0) ? 9 : 19;
      timeout = (pass == 0) ? 40 : 25;
      if (pass == 0) configure(tick_div, timeout, timeout);
      else begin
        reg_write(REG_TICK_DIV, 32'(tick_div));
        reg_write(REG_BUNDLE_TIMEOUT, 32'(timeout));
        reg_write(REG_CU_TIMEOUT, 32'(timeout));
      end
      tick_ns = (tick_div + 1) * core_period;
      #(tick_ns * 2);

      // bundle timer; 600 ns covers the way in to bundle_mux and out to pkt_out
      for (int i = 0; i < 3; i++) begin
        int b;
        realtime t0;
        realtime t1;
        b = used[sb.test_random.range(4, 0)];
        flush_sender(b);
        wait_forward_idle();
        #(tick_ns * (timeout + 3));
        packets_before = sb.packets_seen;
        sb.sender[b].add(sb.test_random.range(20, 0));
        flush_sender(b);
        wait_forward_idle();
        t0 = $realtime;
        while (sb.packets_seen == packets_before && $realtime < t0 + tick_ns * (timeout + 20)) #(10.0);
        t1 = (sb.packets_seen > packets_before) ? sb.packet_sop_time[$] : $realtime;
        if (sb.verbose) sb.note($sformatf("bundle timer: cell in at %0.1f ns, packet at %0.1f ns (%0.1f ticks)",
                                          t0, t1, (t1 - t0) / tick_ns));
        if (sb.packets_seen != packets_before + 1)
          sb.fail($sformatf("bundle timer: %0d packets after %0.1f ns", sb.packets_seen - packets_before,
                            t1 - t0));
        else if (t1 - t0 < tick_ns * (timeout - 1) ||
                 t1 - t0 > tick_ns * timeout + sb.bundles * core_period + 600.0)
          sb.fail($sformatf("bundle timer of %0d ticks of %0.0f ns closed after %0.0f ns", timeout,
                            tick_ns, t1 - t0));
      end

      // CU timer; 600 ns covers the way in to the packer and out to cell_out
      for (int i = 0; i < 3; i++) begin
        int c;
        realtime t0;
        realtime t1;
        octets_t body;
        octets_t m;
        c = used[sb.test_random.range(4, 0)];
        cells_before = sb.cells_seen;
        m = sb.packer_sender[c].build(sb.test_random.range(30, 0));
        body.push_back(8'(c));
        foreach (m[j]) body.push_back(m[j]);
        push_packet(sb.bundle_packet(want_bundle[c], body));
        wait_reverse_idle();
        t0 = $realtime;
        while (sb.cells_seen == cells_before && $realtime < t0 + tick_ns * (timeout + 20)) #(10.0);
        t1 = (sb.cells_seen > cells_before) ? sb.cell_out_time[$] : $realtime;
        if (sb.verbose) sb.note($sformatf("CU timer: packet in at %0.1f ns, cell at %0.1f ns (%0.1f ticks)",
                                          t0, t1, (t1 - t0) / tick_ns));
        if (sb.cells_seen != cells_before + 1 || !sb.cell_out_padded_log[$])
          sb.fail($sformatf("CU timer: %0d cells within %0.0f ns", sb.cells_seen - cells_before,
                            t1 - t0));
        else if (t1 - t0 < tick_ns * (timeout - 1) || t1 - t0 > tick_ns * (timeout + 1) + 128 * core_period + 600.0)
          sb.fail($sformatf("CU timer of %0d ticks of %0.0f ns sent after %0.0f ns", timeout,
                            tick_ns, t1 - t0));
      end
    end

    // round-robin: five bundles queue two packets each while the MAC waits
    u_pkt_out.mode = 2;
    reg_write(REG_BUNDLE_TIMEOUT, 32'd20);
    #(tick_ns * 4);
    foreach (pending[b]) pending[b] = 0;
    begin
      int chosen[5];
      chosen = used;
      packets_before = sb.packets_seen;
      for (int i = 0; i < 5; i++) begin
        int b;
        b = chosen[i];
        flush_sender(b);
        for (int j = 0; j < 12; j++) sb.sender[b].add(44);
        pending[b] = 2;
      end
      for (int j = 0; j < 13; j++)
        for (int i = 0; i < 5; i++) push_cell(chosen[i]);
      for (int i = 0; i < 5; i++) flush_sender(chosen[i]);
      wait_forward_idle();
      #(tick_ns * 30);
      u_pkt_out.mode = 0;
      while (sb.packets_seen < packets_before + 10 && $realtime < seed_start + 2.0e6) #(200.0);
      for (int i = packets_before + 1; i < sb.packet_bundle_log.size(); i++) begin
        int previous;
        int wanted;
        int b;
        previous = sb.packet_bundle_log[i - 1];
        b = sb.packet_bundle_log[i];
        pending[previous]--;
        wanted = -1;
        for (int step = 1; step <= sb.bundles; step++)
          if (pending[(previous + step) % sb.bundles] > 0) begin
            wanted = (previous + step) % sb.bundles;
            break;
          end
        if (b != wanted)
          sb.fail($sformatf("round-robin: bundle %0d after %0d, expected %0d", b, previous, wanted));
      end
    end
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(40000.0, "timers");
    #(3000.0);
    check_counters("timers");
    closed_queue_full(used);
    check_counters("timers after the full closed queue");
  endtask

  // With the MAC stopped, one long packet holds the builder and 31 packets of one entry each
  // close by timer behind it, so 31 of the 32 closed-packet descriptors are taken. Each close
  // must be counted before the MAC resumes, and the packets then leave in round-robin order.
  task automatic closed_queue_full(input int chosen[5]);
    bit [31:0] timer_before;
    bit [31:0] timer_after;
    int packets_before;
    int first;
    octets_t m;
    first = chosen[0];
    reg_write(REG_TICK_DIV, 32'd9);
    reg_write(REG_BUNDLE_TIMEOUT, 32'd40);
    reg_read(REG_CLOSE_TIMER, timer_before);
    packets_before = sb.packets_seen;
    u_pkt_out.mode = 2;
    u_rr.arm();

    // the long packet
    u_rr.expect_packet(first);
    for (int i = 0; i < 4; i++) begin
      m = sb.sender[first].build(44);
      sb.sender[first].queue_minicell(m);
      u_rr.expect_entry(first, first, m);
    end
    flush_sender(first);
    wait_forward_idle();
    #(6000.0);
    reg_write(REG_BUNDLE_TIMEOUT, 32'd3);

    // one short entry per cell, five cells apart on each bundle
    for (int k = 0; k < 31; k++) begin
      int c;
      c = chosen[(k + 1) % 5];
      m = sb.sender[c].build(3 + k % 29);
      sb.sender[c].queue_minicell(m);
      u_rr.expect_packet(c);
      u_rr.expect_entry(c, c, m);
      push_cell(c);
    end
    wait_forward_idle();
    #(3000.0);
    reg_read(REG_CLOSE_TIMER, timer_after);
    if (timer_after - timer_before != 32'd32)
      sb.fail($sformatf("closed queue: %0d timer closes with the MAC stopped, expected 32",
                        timer_after - timer_before));

    u_pkt_out.mode = 0;
    while (sb.packets_seen < packets_before + 32 && $realtime < 4.0e5) #(500.0);
    u_rr.finish("closed queue");
    reg_write(REG_TICK_DIV, 32'd0);
    wait_delivered(20000.0, "closed queue");
    #(2000.0);
  endtask

  // RUN: SHARED BUNDLE
  // Connections 3 and 35 share bundle 3 with CID 8, and 4 and 36 share bundle 4 with CID 9.
  task automatic run_shared_bundle();
    int conns[4];
    conns[0] = 3;
    conns[1] = 35;
    conns[2] = 4;
    conns[3] = 36;
    foreach (conns[i]) begin
      want_conn[conns[i]] = 1;
      want_pack[conns[i]] = 1;
      want_bundle[conns[i]] = conns[i] % 32;
      want_bundle_enable[conns[i] % 32] = 1;
      want_match[conns[i] % 32] = 1;
      sb.sender[conns[i]].cid = (conns[i] % 32 == 3) ? 8'd8 : 8'd9;
      sb.packer_sender[conns[i]].cid = sb.sender[conns[i]].cid;
      sb.fwd_conns.push_back(conns[i]);
    end
    configure(9, 25, 25);
    sb.model_check = 1;
    u_pkt_out.mode = 1;
    u_cell_out.mode = 1;
    sb.rev_bundles.push_back(3);
    sb.rev_bundles.push_back(4);
    sb.fwd_budget = 120;
    sb.rev_budget = 40;
    sb.rev_payload_min = 60;
    sb.rev_payload_max = 400;
    wait_budgets();
    reg_write(REG_TICK_DIV, 32'd0);
    u_pkt_out.mode = 0;
    u_cell_out.mode = 0;
    wait_delivered(40000.0, "shared_bundle");
    #(3000.0);
    check_counters("shared_bundle");
  endtask

  // MAIN
  // "+seeds=1_19_22" runs the test once for each seed of the list, one after the other. Each seed
  // after the first starts from all four resets, with new stimulus streams and a new scoreboard,
  // while the clocks keep the phases of the first seed.
  int seeds[$];
  int failed_seeds[$];
  realtime seed_start = 0;

  function automatic void read_seeds();
    string list;
    string number;
    if (!$value$plusargs("seeds=%s", list)) begin
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      seeds.push_back(seed);
      return;
    end
    number = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.substr(i, i) == "_") begin
        if (number.len() > 0) seeds.push_back(number.atoi());
        number = "";
      end else begin
        number = {number, list.substr(i, i)};
      end
    end
  endfunction

  // every reset from the given time, released in random order
  task automatic power_up();
    realtime release_at[4];
    realtime t0;
    t0 = $realtime;
    release_at[0] = CORE_RESET_NS + sb.test_random.range(300, 0);
    release_at[1] = CELL_RESET_NS + sb.test_random.range(300, 0);
    release_at[2] = PKT_RESET_NS + sb.test_random.range(300, 0);
    release_at[3] = RING_RESET_NS + sb.test_random.range(300, 0);
    void'(sb.reset_begin("core", t0));
    void'(sb.reset_begin("cell", t0));
    void'(sb.reset_begin("pkt", t0));
    void'(sb.reset_begin("ring", t0));
    rst_core_n = 1'b0;
    rst_cell_n = 1'b0;
    rst_pkt_n = 1'b0;
    rst_ring_n = 1'b0;
    u_ring.refused_reset_ok = 1;
    fork
      begin
        #(release_at[0]);
        rst_core_n = 1'b1;
        sb.reset_end("core", $realtime);
      end
      begin
        #(release_at[1]);
        rst_cell_n = 1'b1;
        sb.reset_end("cell", $realtime);
      end
      begin
        #(release_at[2]);
        rst_pkt_n = 1'b1;
        sb.reset_end("pkt", $realtime);
      end
      begin
        #(release_at[3]);
        rst_ring_n = 1'b1;
        sb.reset_end("ring", $realtime);
      end
    join
  endtask

  // New streams for the neighbors, each on the falling edge of its own clock, away from the
  // rising edge on which it draws.
  task automatic restart_neighbors(input int run_seed);
    @(negedge clk_cell);
    u_cell_in.restart(run_seed);
    u_cell_out.restart(run_seed);
    @(negedge clk_pkt);
    u_pkt_in.restart(run_seed);
    u_pkt_out.restart(run_seed);
    @(negedge clk_ring);
    u_ring.restart(run_seed);
  endtask

  function automatic void clear_plan();
    for (int c = 0; c < CONNS; c++) begin
      want_conn[c] = 0;
      want_bundle[c] = 0;
      want_pack[c] = 0;
      want_bundle_enable[c] = 0;
      want_match[c] = 0;
    end
    ring_idle_noise = 1'b0;
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "pool_reserve": run_pool_reserve();
      "aba_bypass": run_aba_bypass();
      "reconfigure": run_reconfigure();
      "random_start": run_random_start();
      "resets": run_resets();
      "reset_phases": run_reset_phases();
      "cps_errors": run_cps_errors();
      "truncated": run_truncated();
      "ring": run_ring();
      "timers": run_timers();
      "shared_bundle": run_shared_bundle();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  function automatic amux_scoreboard new_scoreboard(input int run_seed);
    amux_scoreboard board;
    board = new(run_seed);
    board.verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", board.error_limit));
    return board;
  endfunction

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (!$value$plusargs("ring_gap=%d", u_ring.gap)) u_ring.gap = 7;
    read_seeds();

    // streams of the first seed before the clocks start
    seed = seeds[0];
    sb = new_scoreboard(seed);
    u_cell_in.restart(seed);
    u_cell_out.restart(seed);
    u_pkt_in.restart(seed);
    u_pkt_out.restart(seed);
    u_ring.restart(seed);
    for (int i = 0; i < 4; i++) clock_phase[i] = sb.test_random.range(9000, 0) / 1000.0;
    clocks_on = 1;

    foreach (seeds[n]) begin
      seed = seeds[n];
      seed_start = $realtime;
      $display("amux_tb: test %s, seed %0d, clk_core %0.2f ns", test_name, seed, core_period);
      if (n > 0) begin
        rst_core_n = 1'b0;
        rst_cell_n = 1'b0;
        rst_pkt_n = 1'b0;
        rst_ring_n = 1'b0;
        sb = new_scoreboard(seed);
        clear_plan();
        restart_neighbors(seed);
      end
      power_up();
      wait_core_ready();
      find_bundle_count();
      run_test();

      sb.final_check();
      if (test_name != "ring" && sb.fwd_delivered + sb.rev_delivered == 0)
        sb.fail("the run carried no traffic");
      sb.note($sformatf("forward: %0d minicells delivered, %0d lost to resets; reverse: %0d delivered, %0d lost; %0d packets, %0d cells out",
                        sb.fwd_delivered, sb.fwd_lost, sb.rev_delivered, sb.rev_lost,
                        sb.packets_seen, sb.cells_seen));
      $display("transactions: test %s, seed %0d: %0d cells in, %0d cells out, %0d packets in, %0d packets out",
               test_name, seed, sb.total_cells_in, sb.total_cells_out, sb.total_packets_in,
               sb.total_packets_out);
      if (sb.errors != 0) begin
        $display("amux_tb: seed %0d failed with %0d errors", seed, sb.errors);
        failed_seeds.push_back(seed);
      end
    end

    if (failed_seeds.size() != 0) $display("BENCH FAIL: %0d of %0d seeds failed", failed_seeds.size(), seeds.size());
    else $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  // each seed's limit is about 1.6 times its normal length, so a hang costs little time
  initial begin
    realtime limit;
    #(1.0);
    case (test_name)
      "workload": limit = 1.2e6;
      "pool_reserve": limit = 1.5e6;
      "reset_phases": limit = 1.0e6;
      "reconfigure", "aba_bypass", "random_start", "timers": limit = 0.7e6;
      "shared_bundle", "truncated": limit = 0.5e6;
      default: limit = 0.4e6;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit));
    forever begin
      realtime started;
      started = seed_start;
      #(started + limit - $realtime);
      if (seed_start == started) begin
        $display("BENCH ERROR: watchdog after %0.1f ns in test %s, seed %0d", limit, test_name, seed);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // PROGRESS
  initial begin
    #(1.0);
    if ($test$plusargs("progress")) begin
      forever begin
        #(20000.0);
        sb.note($sformatf("cells in %0d, cells out %0d, packets out %0d, packets in %0d, outstanding %0d, ready %b%b, valid %b%b",
                          sb.cells_completed, sb.cells_seen, sb.packets_seen, sb.packets_made,
                          sb.outstanding(), cell_in_ready, pkt_in_ready, cell_out_valid, pkt_out_valid));
      end
    end
  end

  // ERROR LIMIT
  always @(posedge clk_ring) begin
    if (sb != null) begin
      if (sb.errors > sb.error_limit) begin
        $display("BENCH FAIL: more than %0d errors", sb.error_limit);
        $finish;
      end
    end
  end

endmodule
