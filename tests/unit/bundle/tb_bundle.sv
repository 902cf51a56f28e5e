// Unit testbench of bundle_mux and packet_builder with the page pool and template store.
`timescale 1ns/1ps
module tb_bundle #(
  parameter int BUNDLES = 32
);

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6 clk = !clk;

  // DUT SIGNALS
  logic               tick;
  logic               mc_valid;
  logic               mc_ready;
  logic [31:0]        mc_data;
  logic               mc_first;
  logic               mc_last;
  logic [5:0]         mc_len;
  logic [5:0]         mc_conn;
  logic [5:0]         mc_bundle;

  logic               pool_p0_en;
  logic               pool_p0_we;
  logic [3:0]         pool_p0_wmask;
  logic [10:0]        pool_p0_addr;
  logic [31:0]        pool_p0_wdata;
  logic               pool_p1_en;
  logic [10:0]        pool_p1_addr;
  logic [31:0]        pool_p1_rdata;
  logic [31:0]        pool_p0_rdata;

  logic [BUNDLES-1:0] closed_mask;
  logic               pop_valid;
  logic [5:0]         pop_bundle;
  logic               pop_resp_valid;
  logic [6:0]         pop_page;
  logic [9:0]         pop_bytes;
  logic [6:0]         next_query_page;
  logic [6:0]         next_page;
  logic               free_valid;
  logic [6:0]         free_page;
  logic [BUNDLES-1:0] bundle_enabled;
  logic [BUNDLES-1:0] bundle_enable_pulse;

  logic               tpl_p0_en;
  logic               tpl_p0_we;
  logic [3:0]         tpl_p0_wmask;
  logic [8:0]         tpl_p0_addr;
  logic [31:0]        tpl_p0_wdata;
  logic [31:0]        tpl_p0_rdata;
  logic               tpl_p1_en;
  logic [8:0]         tpl_p1_addr;
  logic [31:0]        tpl_p1_rdata;

  logic               out_valid;
  logic               out_ready;
  logic [31:0]        out_data;
  logic               out_sop;
  logic               out_eop;
  logic [2:0]         out_nbytes;
  logic               out_xrst;

  logic               mux_cfg_valid;
  logic               mux_cfg_write;
  logic [11:0]        mux_cfg_addr;
  logic [31:0]        mux_cfg_wdata;
  logic               mux_cfg_ack;
  logic [31:0]        mux_cfg_rdata;
  logic               bld_cfg_valid;
  logic               bld_cfg_write;
  logic [11:0]        bld_cfg_addr;
  logic [31:0]        bld_cfg_wdata;
  logic               bld_cfg_ack;
  logic [31:0]        bld_cfg_rdata;

  // DESIGN UNDER TEST
  bundle_mux #(
    .BUNDLES (BUNDLES)
  ) u_mux (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tick                (tick),
    .scan_en             (1'b0),
    .mc_valid            (mc_valid),
    .mc_ready            (mc_ready),
    .mc_data             (mc_data),
    .mc_first            (mc_first),
    .mc_last             (mc_last),
    .mc_len              (mc_len),
    .mc_conn             (mc_conn),
    .mc_bundle           (mc_bundle),
    .pool_p0_en          (pool_p0_en),
    .pool_p0_we          (pool_p0_we),
    .pool_p0_wmask       (pool_p0_wmask),
    .pool_p0_addr        (pool_p0_addr),
    .pool_p0_wdata       (pool_p0_wdata),
    .closed_mask         (closed_mask),
    .pop_valid           (pop_valid),
    .pop_bundle          (pop_bundle),
    .pop_resp_valid      (pop_resp_valid),
    .pop_page            (pop_page),
    .pop_bytes           (pop_bytes),
    .next_query_page     (next_query_page),
    .next_page           (next_page),
    .free_valid          (free_valid),
    .free_page           (free_page),
    .bundle_enabled      (bundle_enabled),
    .bundle_enable_pulse (bundle_enable_pulse),
    .cfg_valid           (mux_cfg_valid),
    .cfg_write           (mux_cfg_write),
    .cfg_addr            (mux_cfg_addr),
    .cfg_wdata           (mux_cfg_wdata),
    .cfg_ack             (mux_cfg_ack),
    .cfg_rdata           (mux_cfg_rdata)
  );

  packet_builder #(
    .BUNDLES (BUNDLES)
  ) u_builder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .closed_mask         (closed_mask),
    .pop_valid           (pop_valid),
    .pop_bundle          (pop_bundle),
    .pop_resp_valid      (pop_resp_valid),
    .pop_page            (pop_page),
    .pop_bytes           (pop_bytes),
    .next_query_page     (next_query_page),
    .next_page           (next_page),
    .free_valid          (free_valid),
    .free_page           (free_page),
    .bundle_enable_pulse (bundle_enable_pulse),
    .pool_p1_en          (pool_p1_en),
    .pool_p1_addr        (pool_p1_addr),
    .pool_p1_rdata       (pool_p1_rdata),
    .tpl_p0_en           (tpl_p0_en),
    .tpl_p0_we           (tpl_p0_we),
    .tpl_p0_wmask        (tpl_p0_wmask),
    .tpl_p0_addr         (tpl_p0_addr),
    .tpl_p0_wdata        (tpl_p0_wdata),
    .tpl_p0_rdata        (tpl_p0_rdata),
    .tpl_p1_en           (tpl_p1_en),
    .tpl_p1_addr         (tpl_p1_addr),
    .tpl_p1_rdata        (tpl_p1_rdata),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_data            (out_data),
    .out_sop             (out_sop),
    .out_eop             (out_eop),
    .out_nbytes          (out_nbytes),
    .out_xrst            (out_xrst),
    .cfg_valid           (bld_cfg_valid),
    .cfg_write           (bld_cfg_write),
    .cfg_addr            (bld_cfg_addr),
    .cfg_wdata           (bld_cfg_wdata),
    .cfg_ack             (bld_cfg_ack),
    .cfg_rdata           (bld_cfg_rdata)
  );

  sram_bank #(
    .MACROS (4)
  ) u_pool (
    .clk      (clk),
    .p0_en    (pool_p0_en),
    .p0_we    (pool_p0_we),
    .p0_wmask (pool_p0_wmask),
    .p0_addr  (pool_p0_addr),
    .p0_wdata (pool_p0_wdata),
    .p0_rdata (pool_p0_rdata),
    .p1_en    (pool_p1_en),
    .p1_addr  (pool_p1_addr),
    .p1_rdata (pool_p1_rdata)
  );

  sram_bank #(
    .MACROS (1)
  ) u_tpl (
    .clk      (clk),
    .p0_en    (tpl_p0_en),
    .p0_we    (tpl_p0_we),
    .p0_wmask (tpl_p0_wmask),
    .p0_addr  (tpl_p0_addr),
    .p0_wdata (tpl_p0_wdata),
    .p0_rdata (tpl_p0_rdata),
    .p1_en    (tpl_p1_en),
    .p1_addr  (tpl_p1_addr),
    .p1_rdata (tpl_p1_rdata)
  );

  // SCOREBOARD STATE
  class entry_c;
    byte unsigned data[$];
  endclass

  entry_c      entry_pool [$];            // every expected entry, by number
  // Sized 64 rather than BUNDLES: Verilator 5.046 mis-indexes an array of queues whose size
  // is not a power of two.
  int          expected [64][$];          // numbers of the entries each bundle still owes
  logic [31:0] template_word [64][8];
  logic [15:0] expected_seq [BUNDLES];
  bit          resync [BUNDLES];
  bit          enabled [BUNDLES];

  int errors          = 0;
  int packets_seen    = 0;
  int entries_seen    = 0;
  int entries_lost    = 0;
  int minicells_sent  = 0;
  int minicells_drop  = 0;
  int ready_low_count = 0;
  int valid_count     = 0;
  int inject          = 0;
  int quick           = 0;
  int tick_period     = 4;
  int ready_mode      = 0;     // 0 always, 1 random, 2 long stretches, 3 held low
  bit xrst_request    = 1'b0;
  bit packet_open     = 1'b0;
  logic [31:0] packet_words[$];
  logic [2:0]  packet_last_nbytes;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // TICK
  int tick_counter = 0;
  always @(negedge clk) begin
    tick_counter = tick_counter + 1;
    tick = (tick_counter % tick_period) == 0;
  end

  // CONFIG ACCESS
  task automatic mux_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    mux_cfg_valid = 1'b1;
    mux_cfg_write = write;
    mux_cfg_addr  = addr;
    mux_cfg_wdata = data;
    @(negedge clk);
    mux_cfg_valid = 1'b0;
    waited = 1;
    while (!mux_cfg_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("bundle_mux config ack missing for 0x%03x", addr));
        break;
      end
    end
    rdata = mux_cfg_rdata;
    @(negedge clk);
    if (mux_cfg_ack) begin
      fail("bundle_mux config ack longer than one cycle");
    end
  endtask

  bit builder_busy = 1'b0;

  task automatic builder_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                output logic [31:0] rdata);
    int waited;
    @(negedge clk);
    while (builder_busy) @(negedge clk);
    builder_busy = 1'b1;
    bld_cfg_valid = 1'b1;
    bld_cfg_write = write;
    bld_cfg_addr  = addr;
    bld_cfg_wdata = data;
    @(negedge clk);
    bld_cfg_valid = 1'b0;
    waited = 1;
    while (!bld_cfg_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("builder config ack missing for 0x%03x", addr));
        break;
      end
    end
    rdata = bld_cfg_rdata;
    @(negedge clk);
    if (bld_cfg_ack) begin
      fail("builder config ack longer than one cycle");
    end
    builder_busy = 1'b0;
  endtask

  task automatic mux_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    mux_access(1'b1, addr, data, unused);
  endtask

  task automatic mux_read(input logic [11:0] addr, output logic [31:0] data);
    mux_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic set_enable(input int bundle, input bit enable);
    mux_write(12'h200 + 12'(bundle), {enable, 31'd0});
    enabled[bundle] = enable;
    if (enable) begin
      expected_seq[bundle] = 16'd0;
    end
  endtask

  // TEMPLATES
  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] value;
    value = sum;
    while (value > 32'hFFFF) begin
      value = (value & 32'hFFFF) + (value >> 16);
    end
    return value[15:0];
  endfunction

  task automatic write_templates();
    logic [31:0] rdata;
    logic [31:0] sum;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      // Fields that the builder patches carry junk here to prove the patch.
      template_word[bundle][0] = {16'h4500, 16'($urandom)};
      template_word[bundle][1] = {16'h1000 + 16'(bundle), 16'h4000};
      template_word[bundle][2] = {16'h4011, 16'($urandom)};
      template_word[bundle][3] = $urandom;
      template_word[bundle][4] = $urandom;
      template_word[bundle][5] = {16'h2000 + 16'(bundle), 16'h3000 + 16'(bundle)};
      template_word[bundle][6] = $urandom;
      sum = 32'h4500 + template_word[bundle][1][31:16] + template_word[bundle][1][15:0]
          + 32'h4011 + template_word[bundle][3][31:16] + template_word[bundle][3][15:0]
          + template_word[bundle][4][31:16] + template_word[bundle][4][15:0];
      // Odd bundles get a checksum base near 0xFFFF, so the sum with the total length carries.
      while (bundle % 2 == 1 && fold(sum) < 16'hFE00) begin
        template_word[bundle][3] = $urandom;
        sum = 32'h4500 + template_word[bundle][1][31:16] + template_word[bundle][1][15:0]
            + 32'h4011 + template_word[bundle][3][31:16] + template_word[bundle][3][15:0]
            + template_word[bundle][4][31:16] + template_word[bundle][4][15:0];
      end
      template_word[bundle][7] = {16'hC000 + 16'(bundle), fold(sum)};
      for (int word = 0; word < 8; word++) begin
        builder_access(1'b1, 12'(bundle * 8 + word), template_word[bundle][word], rdata);
      end
    end
    for (int check = 0; check < 16; check++) begin
      int bundle;
      int word;
      bundle = $urandom_range(0, BUNDLES - 1);
      word   = $urandom_range(0, 7);
      builder_access(1'b0, 12'(bundle * 8 + word), 32'd0, rdata);
      if (rdata !== template_word[bundle][word]) begin
        fail($sformatf("template read back %0d/%0d: 0x%08x, expected 0x%08x", bundle, word, rdata,
                       template_word[bundle][word]));
      end
    end
  endtask

  // MINICELL DRIVER
  task automatic send_minicell(input int bundle, input int conn, input int length);
    byte unsigned octets[$];
    entry_c entry;
    int words;
    logic [4:0] uui;
    uui = 5'($urandom);
    octets.push_back(8'($urandom_range(1, 255)));
    octets.push_back({6'(length - 4), uui[4:3]});
    octets.push_back({uui[2:0], 5'($urandom)});
    for (int index = 3; index < length; index++) begin
      octets.push_back(8'($urandom));
    end
    if (bundle < BUNDLES && enabled[bundle]) begin
      entry = new();
      entry.data.push_back(8'(conn));
      foreach (octets[index]) begin
        entry.data.push_back(octets[index]);
      end
      if (inject != 0 && minicells_sent == 10) begin
        entry.data[5] = entry.data[5] ^ 8'h01;
      end
      entry_pool.push_back(entry);
      expected[bundle].push_back(entry_pool.size() - 1);
    end else begin
      minicells_drop++;
    end
    minicells_sent++;
    words = (length + 3) / 4;
    for (int word = 0; word < words; word++) begin
      logic [31:0] data;
      data = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (word * 4 + lane < length) begin
          data[31 - 8 * lane -: 8] = octets[word * 4 + lane];
        end
      end
      mc_valid  = 1'b1;
      mc_data   = data;
      mc_first  = (word == 0);
      mc_last   = (word == words - 1);
      mc_len    = 6'(length);
      mc_conn   = 6'(conn);
      mc_bundle = 6'(bundle);
      valid_count++;
      while (!mc_ready) begin
        ready_low_count++;
        @(negedge clk);
        valid_count++;
      end
      @(negedge clk);
      mc_valid = 1'b0;
    end
  endtask

  task automatic send_random(input int count, input int first_bundle, input int last_bundle,
                             input int max_gap);
    for (int index = 0; index < count; index++) begin
      send_minicell($urandom_range(first_bundle, last_bundle), $urandom_range(0, 63),
                    $urandom_range(4, 48));
      if (max_gap > 0) begin
        repeat ($urandom_range(0, max_gap)) @(negedge clk);
      end
    end
  endtask

  // PACKET CHECK
  task automatic check_packet();
    int total;
    int payload;
    int bundle;
    int position;
    byte unsigned bytes[$];
    logic [31:0] sum;
    if (packet_words.size() < 9) begin
      fail($sformatf("packet of %0d words", packet_words.size()));
      return;
    end
    total   = 4 * (packet_words.size() - 1) + int'(packet_last_nbytes);
    payload = total - 32;
    bundle  = int'(packet_words[1][31:16]) - 32'h1000;
    if (bundle < 0 || bundle >= BUNDLES) begin
      fail($sformatf("packet with identification 0x%04x", packet_words[1][31:16]));
      return;
    end
    packets_seen++;
    if (payload < 5 || payload > 512) begin
      fail($sformatf("bundle %0d payload of %0d bytes", bundle, payload));
    end

    // header words
    if (packet_words[0] !== {template_word[bundle][0][31:16], 16'(total)}) begin
      fail($sformatf("bundle %0d word 0 0x%08x, total %0d", bundle, packet_words[0], total));
    end
    if (packet_words[1] !== template_word[bundle][1]) begin
      fail($sformatf("bundle %0d word 1 0x%08x", bundle, packet_words[1]));
    end
    if (packet_words[2][31:16] !== template_word[bundle][2][31:16]) begin
      fail($sformatf("bundle %0d word 2 0x%08x", bundle, packet_words[2]));
    end
    for (int word = 3; word < 6; word++) begin
      if (packet_words[word] !== template_word[bundle][word]) begin
        fail($sformatf("bundle %0d word %0d 0x%08x", bundle, word, packet_words[word]));
      end
    end
    if (packet_words[6] !== {16'(12 + payload), 16'd0}) begin
      fail($sformatf("bundle %0d UDP word 0x%08x for payload %0d", bundle, packet_words[6], payload));
    end
    sum = 0;
    for (int word = 0; word < 5; word++) begin
      sum = sum + packet_words[word][31:16] + packet_words[word][15:0];
    end
    if (fold(sum) !== 16'hFFFF) begin
      fail($sformatf("bundle %0d header checksum 0x%04x sums to 0x%04x", bundle, packet_words[2][15:0], fold(sum)));
    end
    if (packet_words[7][31:16] !== template_word[bundle][7][31:16]) begin
      fail($sformatf("bundle %0d control word 0x%08x", bundle, packet_words[7]));
    end
    if (resync[bundle]) begin
      expected_seq[bundle] = packet_words[7][15:0];
    end
    if (packet_words[7][15:0] !== expected_seq[bundle]) begin
      fail($sformatf("bundle %0d sequence %0d, expected %0d", bundle, packet_words[7][15:0], expected_seq[bundle]));
    end
    expected_seq[bundle] = packet_words[7][15:0] + 16'd1;

    // payload entries
    for (int word = 8; word < packet_words.size(); word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (bytes.size() < payload) begin
          bytes.push_back(packet_words[word][31 - 8 * lane -: 8]);
        end
      end
    end
    position = 0;
    while (position < payload) begin
      int length;
      entry_c entry;
      bit match;
      if (bytes[position] > 8'd63 || position + 3 > payload) begin
        fail($sformatf("bundle %0d bad entry at byte %0d", bundle, position));
        return;
      end
      length = int'(bytes[position + 2] >> 2) + 4;
      if (position + 1 + length > payload) begin
        fail($sformatf("bundle %0d entry cut at byte %0d", bundle, position));
        return;
      end
      if (resync[bundle]) begin
        // Packets dropped under the egress reset took entries with them: skip to this one.
        while (expected[bundle].size() > 0) begin
          entry = entry_pool[expected[bundle][0]];
          match = (entry.data.size() == length + 1);
          for (int index = 0; match && index <= length; index++) begin
            match = (entry.data[index] == bytes[position + index]);
          end
          if (match) begin
            break;
          end
          void'(expected[bundle].pop_front());
          entries_lost++;
        end
        resync[bundle] = 1'b0;
      end
      if (expected[bundle].size() == 0) begin
        fail($sformatf("bundle %0d unexpected entry", bundle));
        return;
      end
      entry = entry_pool[expected[bundle].pop_front()];
      match = (entry.data.size() == length + 1);
      for (int index = 0; match && index <= length; index++) begin
        match = (entry.data[index] == bytes[position + index]);
      end
      if (!match) begin
        fail($sformatf("bundle %0d entry %0d bytes differ (length %0d, expected %0d)", bundle,
                       entries_seen, length + 1, entry.data.size()));
      end
      entries_seen++;
      position = position + 1 + length;
    end
  endtask

  // EGRESS SIDE
  int ready_phase = 0;
  always @(negedge clk) begin
    out_xrst = xrst_request;
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ($urandom_range(0, 9) < 7);
      2: begin
        if (ready_phase <= 0) begin
          out_ready   = !out_ready;
          ready_phase = out_ready ? $urandom_range(50, 300) : $urandom_range(300, 3000);
        end
        ready_phase--;
      end
      default: out_ready = 1'b0;
    endcase
    #1;
    if (out_xrst) begin
      if (out_valid) begin
        fail("out_valid during out_xrst");
      end
      packet_open = 1'b0;
    end else if (out_valid && out_ready) begin
      if (out_sop) begin
        if (packet_open) begin
          fail("sop inside a packet");
        end
        packet_open = 1'b1;
        packet_words.delete();
      end
      if (packet_open) begin
        packet_words.push_back(out_data);
        if (!out_eop && out_nbytes != 3'd4) begin
          fail("nbytes not 4 before eop");
        end
        if (out_eop) begin
          packet_last_nbytes = out_nbytes;
          packet_open = 1'b0;
          check_packet();
        end
      end else begin
        fail("word outside a packet");
      end
    end
  end

  // ROUND-ROBIN ORDER
  // The arbiter sees closed_mask two cycles before its pop. The granted bundle must be the
  // first one asking after the previous grant, counting from the previous grant itself
  // whether or not another bundle was asking then.
  logic [BUNDLES-1:0] mask_history [3];
  int last_grant = BUNDLES - 1;
  int grants     = 0;
  always @(negedge clk) begin
    if (rst_n && pop_valid) begin
      logic [BUNDLES-1:0] seen;
      int expected_grant;
      seen = mask_history[1];
      expected_grant = -1;
      for (int step = 1; step <= BUNDLES; step++) begin
        if (expected_grant < 0 && seen[(last_grant + step) % BUNDLES]) begin
          expected_grant = (last_grant + step) % BUNDLES;
        end
      end
      if (int'(pop_bundle) != expected_grant) begin
        fail($sformatf("grant to bundle %0d after %0d, expected %0d (mask %h)", pop_bundle, last_grant,
                       expected_grant, seen));
      end
      last_grant = int'(pop_bundle);
      grants++;
    end
    mask_history[2] = mask_history[1];
    mask_history[1] = mask_history[0];
    mask_history[0] = closed_mask;
  end

  // DRAIN
  function automatic int pending_entries();
    int count;
    count = 0;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      count = count + expected[bundle].size();
    end
    return count;
  endfunction

  task automatic drain(input string phase, input int limit);
    logic [31:0] free_pages;
    int waited;
    int saved_period;
    saved_period = tick_period;
    tick_period  = 1;
    waited       = 0;
    free_pages   = 0;
    while (waited < limit) begin
      repeat (200) @(negedge clk);
      waited = waited + 200;
      mux_read(12'h104, free_pages);
      if (free_pages == 128 && pending_entries() == 0 && !packet_open) begin
        break;
      end
    end
    if (free_pages != 128 || pending_entries() != 0) begin
      fail($sformatf("%s: no drain after %0d cycles, %0d free pages, %0d entries pending", phase,
                     waited, free_pages, pending_entries()));
    end
    tick_period = saved_period;
    $display("%s done at %0t: %0d packets, %0d entries", phase, $time, packets_seen, entries_seen);
  endtask

  task automatic show_counters();
    logic [31:0] value [7];
    for (int index = 0; index < 7; index++) begin
      mux_read(12'h100 + 12'(index), value[index]);
    end
    $display("  CLOSE_SIZE %0d CLOSE_TIMER %0d CLOSE_POOL %0d MC_DROPPED %0d FREE_PAGES %0d MIN_FREE_PAGES %0d PAGE_WAITS %0d",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
  endtask

  // TEMPLATE ACCESS DURING TRAFFIC
  bit template_traffic = 1'b0;
  initial begin
    logic [31:0] rdata;
    wait (rst_n);
    forever begin
      repeat ($urandom_range(20, 80)) @(negedge clk);
      if (template_traffic) begin
        int bundle;
        int word;
        bundle = $urandom_range(0, BUNDLES - 1);
        word   = $urandom_range(0, 7);
        builder_access(1'b0, 12'(bundle * 8 + word), 32'd0, rdata);
        if (rdata !== template_word[bundle][word]) begin
          fail($sformatf("template read during traffic %0d/%0d: 0x%08x", bundle, word, rdata));
        end
        // Bundle 63 is never used by a packet, so its words can be written at any time.
        builder_access(1'b1, 12'h1F8 + 12'(word), {16'hBEEF, 16'(word)}, rdata);
        builder_access(1'b0, 12'h1F8 + 12'(word), 32'd0, rdata);
        if (rdata !== {16'hBEEF, 16'(word)}) begin
          fail($sformatf("template write during traffic: 0x%08x", rdata));
        end
      end
    end
  end

  // TEST SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] counter_before;
    int scale;
    int needy;
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 0;
    end
    if (!$value$plusargs("quick=%d", quick)) begin
      quick = 0;
    end
    scale = (quick != 0) ? 4 : 1;

    mc_valid      = 1'b0;
    mc_data       = '0;
    mc_first      = 1'b0;
    mc_last       = 1'b0;
    mc_len        = '0;
    mc_conn       = '0;
    mc_bundle     = '0;
    mux_cfg_valid = 1'b0;
    mux_cfg_write = 1'b0;
    mux_cfg_addr  = '0;
    mux_cfg_wdata = '0;
    bld_cfg_valid = 1'b0;
    bld_cfg_write = 1'b0;
    bld_cfg_addr  = '0;
    bld_cfg_wdata = '0;
    out_ready     = 1'b1;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      expected_seq[bundle] = 16'd0;
      resync[bundle]       = 1'b0;
      enabled[bundle]      = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // RESET VALUES
    mux_read(12'h000, value);
    if (value != 32'd1000) fail($sformatf("BUNDLE_TIMEOUT reset 0x%08x", value));
    mux_read(12'h104, value);
    if (value != 32'd128) fail($sformatf("FREE_PAGES reset %0d", value));
    mux_read(12'h105, value);
    if (value != 32'd128) fail($sformatf("MIN_FREE_PAGES reset %0d", value));

    write_templates();
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      set_enable(bundle, 1'b1);
    end
    template_traffic = 1'b1;

    // LONG TIMERS: size and pool-pressure closes
    mux_write(12'h000, 32'd20000);
    tick_period = 8;
    ready_mode  = 0;
    send_random(3000 / scale, 0, BUNDLES - 1, 0);
    $display("long timers: mc_ready low in %0d of %0d valid cycles", ready_low_count, valid_count);
    drain("long timers", 400000);
    show_counters();

    // SHORT TIMERS
    mux_write(12'h000, 32'd3);
    tick_period = 8;
    ready_mode  = 1;
    send_random(1200 / scale, 0, BUNDLES - 1, 6);
    drain("short timers", 100000);
    show_counters();

    // SLOW OUTPUT
    mux_write(12'h000, 32'd500);
    tick_period = 4;
    ready_mode  = 2;
    send_random(3000 / scale, 0, BUNDLES - 1, 2);
    ready_mode = 0;
    drain("slow output", 200000);
    show_counters();

    // POOL RESERVE WITH AN EMPTY NEEDY BUNDLE
    // All bundles but one fill evenly with 49-byte entries while the MAC takes packets, so the
    // pool reaches the reserve with nothing queued. Pool-pressure closes of the largest bundles
    // must keep pages coming, and a minicell for the bundle that holds nothing must get through.
    mux_write(12'h000, 32'd60000);
    tick_period = 16;
    ready_mode  = 0;
    needy = (BUNDLES > 20) ? 20 : BUNDLES - 1;
    mux_read(12'h102, counter_before);
    for (int round = 0; round < 10; round++) begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (bundle != needy) begin
          send_minicell(bundle, bundle, 48);
        end
      end
    end
    send_minicell(needy, 7, 48);
    mux_read(12'h102, value);
    if (value <= counter_before) fail("pool reserve: no pool-pressure close");
    mux_read(12'h105, value);
    $display("pool reserve: fewest free pages %0d", value);
    drain("pool reserve", 400000);
    show_counters();

    // POOL EXHAUSTED WITH THE MAC STOPPED
    // Half the bundles fill the pool until appends wait, then a minicell for an empty bundle
    // queues behind them. Everything must leave once the MAC takes packets again.
    ready_mode = 3;
    fork
      begin
        send_random(1500 / scale, 0, BUNDLES / 2 - 1, 0);
        send_minicell(needy, 7, 48);
      end
      begin
        logic [31:0] free_pages;
        repeat (6000) @(negedge clk);
        mux_read(12'h104, free_pages);
        $display("pool exhausted: %0d free pages with the MAC stopped, mc_ready %0d", free_pages, mc_ready);
        if (mc_ready) fail("pool exhausted: appends do not wait with the MAC stopped");
        ready_mode = 0;
      end
    join
    drain("pool exhausted", 400000);
    show_counters();

    // EGRESS CROSSING RESET IN MID-PACKET
    mux_write(12'h000, 32'd100);
    tick_period = 4;
    ready_mode  = 1;
    fork
      send_random(2000 / scale, 0, BUNDLES - 1, 3);
      begin
        for (int cut = 0; cut < 6; cut++) begin
          int waited;
          repeat ($urandom_range(300, 1500)) @(negedge clk);
          waited = 0;
          while (!(out_valid && !out_sop && packet_open) && waited < 5000) begin
            @(negedge clk);
            waited++;
          end
          xrst_request = 1'b1;
          repeat ((cut % 2 == 0) ? $urandom_range(2, 8) : $urandom_range(3, 200)) @(negedge clk);
          xrst_request = 1'b0;
          for (int bundle = 0; bundle < BUNDLES; bundle++) begin
            resync[bundle] = 1'b1;
          end
        end
      end
    join
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      send_minicell(bundle, 1, 20);
    end
    ready_mode = 0;
    drain("egress reset", 200000);
    $display("  entries lost to the egress reset: %0d", entries_lost);
    show_counters();

    // ONE BUNDLE BACK TO BACK
    // Short minicells for one bundle follow each other, so a header meets the commit of the
    // previous one, and closes of that bundle meet the builder's pops of it.
    mux_write(12'h000, 32'd1);
    tick_period = 1;
    for (int index = 0; index < 600 / scale; index++) begin
      send_minicell(5, index % 64, $urandom_range(4, 8));
    end
    for (int index = 0; index < 3000; index++) begin
      if ($urandom_range(0, 1) == 0) begin
        send_minicell(5, index % 64, $urandom_range(4, 8));
      end else begin
        send_minicell(4, index % 64, $urandom_range(4, 48));
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    drain("one bundle", 100000);
    show_counters();

    // DISABLE CLOSES, DROPS AND SEQUENCE RESTART
    mux_write(12'h000, 32'd60000);
    tick_period = 16;
    for (int index = 0; index < 5; index++) begin
      send_minicell(3, index, 30);
    end
    repeat (50) @(negedge clk);
    mux_read(12'h103, counter_before);
    set_enable(3, 1'b0);
    repeat (300) @(negedge clk);
    if (expected[3].size() != 0) fail("disable did not close bundle 3");
    for (int index = 0; index < 4; index++) begin
      send_minicell(3, index, 12);
    end
    if (BUNDLES < 64) begin
      send_minicell(63, 0, 12);
    end
    repeat (50) @(negedge clk);
    mux_read(12'h103, value);
    if (value != counter_before + 5) fail($sformatf("MC_DROPPED moved by %0d, expected 5", value - counter_before));
    mux_read(12'h203, value);
    if (value != 32'd0) fail("BUNDLE_CFG[3] reads enabled");
    set_enable(3, 1'b1);
    send_minicell(3, 9, 40);
    drain("disable", 200000);
    show_counters();

    builder_access(1'b0, 12'h400, 32'd0, value);
    $display("PACKETS_OUT %0d, packets checked %0d, minicells sent %0d, dropped %0d", value, packets_seen,
             minicells_sent, minicells_drop);
    if (packets_seen == 0) fail("no packet seen");

    if (errors == 0) begin
      $display("PASS tb_bundle BUNDLES=%0d", BUNDLES);
    end else begin
      $display("FAIL tb_bundle BUNDLES=%0d with %0d errors", BUNDLES, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(12ns * 3000000);
    $display("FAIL tb_bundle: watchdog");
    $finish;
  end

endmodule
