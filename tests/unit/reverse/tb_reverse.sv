// Unit testbench of the reverse path: bundle_matcher, cell_packer and the partial-cell store.
`timescale 1ns/1ps
module tb_reverse;

  parameter int BUNDLES = 32;

  localparam int TICK_PERIOD    = 8;
  localparam int CONNS_USED     = 40;
  localparam int CONN_DISABLED  = 7;
  localparam int CONN_REWRITTEN = 30;
  localparam int BUNDLE_OFF     = 3;
  localparam int PORT_BASE      = 40000;

  // CLOCK, RESET, TICK
  logic clk = 1'b0;
  logic rst_n;
  logic tick;
  int   cycle = 0;
  bit   fast_ticks = 1'b0;

  always #6 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    tick <= fast_ticks || ((cycle % TICK_PERIOD) == 0);
  end

  // DEVICE UNDER TEST
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_sop;
  logic        in_eop;
  logic [2:0]  in_nbytes;
  logic        in_xrst;

  logic        mc_valid;
  logic        mc_ready;
  logic [31:0] mc_data;
  logic        mc_first;
  logic        mc_last;
  logic [5:0]  mc_len;
  logic [5:0]  mc_conn;

  logic        pcs_p0_en;
  logic        pcs_p0_we;
  logic [3:0]  pcs_p0_wmask;
  logic [9:0]  pcs_p0_addr;
  logic [31:0] pcs_p0_wdata;
  logic [31:0] pcs_p0_rdata;
  logic        pcs_p1_en;
  logic [9:0]  pcs_p1_addr;
  logic [31:0] pcs_p1_rdata;

  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_first;
  logic [5:0]  out_conn;
  logic        out_xrst;

  logic        m_cfg_valid;
  logic        m_cfg_ack;
  logic [31:0] m_cfg_rdata;
  logic        p_cfg_valid;
  logic        p_cfg_ack;
  logic [31:0] p_cfg_rdata;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;

  bundle_matcher #(
    .BUNDLES (BUNDLES)
  ) u_matcher (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sop    (in_sop),
    .in_eop    (in_eop),
    .in_nbytes (in_nbytes),
    .in_xrst   (in_xrst),
    .mc_valid  (mc_valid),
    .mc_ready  (mc_ready),
    .mc_data   (mc_data),
    .mc_first  (mc_first),
    .mc_last   (mc_last),
    .mc_len    (mc_len),
    .mc_conn   (mc_conn),
    .cfg_valid (m_cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (m_cfg_ack),
    .cfg_rdata (m_cfg_rdata)
  );

  // Two register slices between the units, as in the top level
  logic        middle_valid;
  logic        middle_ready;
  logic [45:0] middle_word;
  logic        pack_valid;
  logic        pack_ready;
  logic [45:0] pack_word;

  pipe_slice #(
    .WIDTH (46)
  ) u_slice_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mc_valid),
    .in_ready  (mc_ready),
    .in_data   ({mc_data, mc_first, mc_last, mc_len, mc_conn}),
    .out_valid (middle_valid),
    .out_ready (middle_ready),
    .out_data  (middle_word)
  );

  pipe_slice #(
    .WIDTH (46)
  ) u_slice_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .in_data   (middle_word),
    .out_valid (pack_valid),
    .out_ready (pack_ready),
    .out_data  (pack_word)
  );

  cell_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .tick         (tick),
    .scan_en      (1'b0),
    .mc_valid     (pack_valid),
    .mc_ready     (pack_ready),
    .mc_data      (pack_word[45:14]),
    .mc_first     (pack_word[13]),
    .mc_last      (pack_word[12]),
    .mc_len       (pack_word[11:6]),
    .mc_conn      (pack_word[5:0]),
    .pcs_p0_en    (pcs_p0_en),
    .pcs_p0_we    (pcs_p0_we),
    .pcs_p0_wmask (pcs_p0_wmask),
    .pcs_p0_addr  (pcs_p0_addr),
    .pcs_p0_wdata (pcs_p0_wdata),
    .pcs_p0_rdata (pcs_p0_rdata),
    .pcs_p1_en    (pcs_p1_en),
    .pcs_p1_addr  (pcs_p1_addr),
    .pcs_p1_rdata (pcs_p1_rdata),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_first    (out_first),
    .out_conn     (out_conn),
    .out_xrst     (out_xrst),
    .cfg_valid    (p_cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (p_cfg_ack),
    .cfg_rdata    (p_cfg_rdata)
  );

  sram_bank #(
    .MACROS (2)
  ) u_pcs (
    .clk      (clk),
    .p0_en    (pcs_p0_en),
    .p0_we    (pcs_p0_we),
    .p0_wmask (pcs_p0_wmask),
    .p0_addr  (pcs_p0_addr),
    .p0_wdata (pcs_p0_wdata),
    .p0_rdata (pcs_p0_rdata),
    .p1_en    (pcs_p1_en),
    .p1_addr  (pcs_p1_addr),
    .p1_rdata (pcs_p1_rdata)
  );

  // ERRORS
  int errors = 0;
  int fail_limit = 20;

  function automatic void fail(input string message);
    errors++;
    if (errors <= fail_limit) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Same port address must not be written and read in one cycle
  always @(posedge clk) begin
    if (rst_n && pcs_p0_en && pcs_p0_we && pcs_p1_en && (pcs_p0_addr == pcs_p1_addr)) begin
      fail($sformatf("store write and read of address %0h in one cycle", pcs_p0_addr));
    end
  end

  // REFERENCE FUNCTIONS
  function automatic logic [4:0] hec_of(input logic [7:0] cid, input logic [7:0] li_uui,
                                        input logic [2:0] uui_low);
    logic [18:0] message;
    logic [23:0] dividend;
    message  = {cid, li_uui, uui_low};
    dividend = {message, 5'd0};
    // long division by 100101
    for (int position = 23; position >= 5; position--) begin
      if (dividend[position]) begin
        dividend[position -: 6] = dividend[position -: 6] ^ 6'b100101;
      end
    end
    return dividend[4:0];
  endfunction

  function automatic bit stf_parity_ok(input logic [7:0] stf);
    return ^stf;
  endfunction

  function automatic logic [31:0] atm_header(input int conn);
    return {8'hA5, 2'b00, 6'(conn), 16'(conn * 977 + 5)};
  endfunction

  // EXPECTED STATE
  // Minicells that must come out of each connection, in order. An optional one may be
  // missing (it was in flight when a crossing was reset).
  byte unsigned expected_data [64][$][$];
  bit           expected_optional [64][$];

  int expect_pkt_dropped   = 0;
  int expect_port_misses   = 0;
  int expect_bad_entry     = 0;
  int expect_hdr_errors    = 0;
  int expect_cut_minicells = 0;
  int expect_mc_dropped    = 0;
  int minicells_expected   = 0;
  int minicells_seen       = 0;
  int cells_seen           = 0;
  int cells_padded_seen    = 0;
  int cells_abandoned      = 0;
  int cells_continued      = 0;
  int cells_spanned        = 0;
  int optional_dropped     = 0;

  bit conn_enabled [64];
  bit bundle_enabled [64];

  // PACKET BUILDER
  typedef struct packed {
    logic [31:0] data;
    logic        sop;
    logic        eop;
    logic [2:0]  nbytes;
    logic        xrst;       // marker: pulse the crossing reset here
  } feed_word_t;

  feed_word_t feed [$];
  byte unsigned packet [$];

  typedef enum int {
    FAULT_NONE,
    FAULT_HEC,
    FAULT_LI,
    FAULT_CONN,
    FAULT_EOP_CUT,
    FAULT_LENGTH_CUT,
    FAULT_PADDING,
    FAULT_VERSION,
    FAULT_IHL,
    FAULT_PROTOCOL,
    FAULT_CHECKSUM,
    FAULT_SHORT,
    FAULT_LENGTH_SHORT,
    FAULT_PORT_UNKNOWN,
    FAULT_PORT_DISABLED,
    FAULT_COUNT
  } fault_t;

  int fault_seen [FAULT_COUNT];

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int pick_conn();
    return random_range(0, CONNS_USED - 1);
  endfunction

  // Appends one entry: conn byte, CPS header with HEC, payload
  function automatic void add_entry(input int conn, input int length, input bit bad_hec,
                                    input int li_override);
    logic [7:0] cid;
    logic [5:0] li;
    logic [4:0] uui;
    logic [4:0] hec;
    int         payload;
    cid = 8'(random_range(1, 255));
    li  = 6'(length - 4);
    if (li_override >= 0) begin
      li = 6'(li_override);
    end
    uui = 5'($urandom);
    hec = hec_of(cid, {li, uui[4:3]}, uui[2:0]);
    if (bad_hec) begin
      hec = hec ^ 5'(random_range(1, 31));
    end
    packet.push_back(8'(conn));
    packet.push_back(cid);
    packet.push_back({li, uui[4:3]});
    packet.push_back({uui[2:0], hec});
    payload = int'(li) + 1;
    for (int index = 0; index < payload; index++) begin
      packet.push_back(8'($urandom));
    end
  endfunction

  function automatic void put_16(input int offset, input int value);
    packet[offset]     = 8'(value >> 8);
    packet[offset + 1] = 8'(value);
  endfunction

  function automatic int header_checksum();
    int sum;
    sum = 0;
    for (int index = 0; index < 20; index += 2) begin
      if (index != 10) begin
        sum += (int'(packet[index]) << 8) | int'(packet[index + 1]);
      end
    end
    while (sum > 32'hFFFF) begin
      sum = (sum & 32'hFFFF) + (sum >> 16);
    end
    return (~sum) & 32'hFFFF;
  endfunction

  // Reference parse of the payload bytes the matcher must look at
  function automatic void reference_parse(input int first, input int last, input bit optional);
    int position;
    int conn;
    int length;
    logic [7:0] cid;
    logic [7:0] li_uui;
    logic [7:0] hec_byte;
    byte unsigned minicell [$];
    position = first;
    while (position < last) begin
      conn = int'(packet[position]);
      if (conn >= 64) begin
        if (!optional) expect_bad_entry++;
        return;
      end
      if (position + 4 > last) begin
        if (!optional) expect_cut_minicells++;
        return;
      end
      cid      = packet[position + 1];
      li_uui   = packet[position + 2];
      hec_byte = packet[position + 3];
      if ((li_uui[7:2] > 6'd44) || (hec_of(cid, li_uui, hec_byte[7:5]) != hec_byte[4:0])) begin
        if (!optional) expect_hdr_errors++;
        return;
      end
      length = int'(li_uui[7:2]) + 4;
      if (position + 1 + length > last) begin
        if (!optional) expect_cut_minicells++;
        return;
      end
      minicell.delete();
      for (int index = 0; index < length; index++) begin
        minicell.push_back(packet[position + 1 + index]);
      end
      if (conn_enabled[conn]) begin
        expected_data[conn].push_back(minicell);
        expected_optional[conn].push_back(optional);
        minicells_expected++;
      end else if (!optional) begin
        expect_mc_dropped++;
      end
      position += length + 1;
    end
  endfunction

  // Builds one bundle packet with at most one fault and queues its words.
  // length_mode: 0 random minicell lengths, otherwise every minicell has that length.
  // xrst_word: if >= 0, the crossing reset is pulsed before that word.
  function automatic void make_packet(input fault_t fault, input int length_mode,
                                      input int xrst_word, input int payload_target,
                                      input int conn_fixed);
    int bundle;
    int port;
    int entries;
    int fault_entry;
    int total_length;
    int delivered;
    int cut;
    int words;
    int conn;
    int length;
    bit optional;
    feed_word_t word;

    packet.delete();
    for (int index = 0; index < 32; index++) begin
      packet.push_back(8'd0);
    end

    // entries
    entries = 0;
    fault_entry = -1;
    while (packet.size() - 32 < payload_target) begin
      length = (length_mode == 0) ? random_range(4, 48) : length_mode;
      if (packet.size() - 32 + length + 1 > 512) begin
        break;
      end
      conn = (conn_fixed >= 0) ? conn_fixed : pick_conn();
      if ((fault_entry < 0) && (fault inside {FAULT_HEC, FAULT_LI, FAULT_CONN})
          && ((random_range(0, 3) == 0) || (packet.size() - 32 + 2 * length > payload_target))) begin
        fault_entry = entries;
        if (fault == FAULT_CONN) begin
          conn = random_range(64, 255);
        end
        add_entry(conn, length, fault == FAULT_HEC, (fault == FAULT_LI) ? random_range(45, 63) : -1);
      end else begin
        add_entry(conn, length, 1'b0, -1);
      end
      entries++;
    end

    // lengths, cuts and padding
    total_length = packet.size();
    delivered    = packet.size();
    if (fault == FAULT_EOP_CUT) begin
      cut = random_range(33, packet.size() - 1);
      while (packet.size() > cut) begin
        void'(packet.pop_back());
      end
      delivered = cut;
    end
    if (fault == FAULT_LENGTH_CUT) begin
      total_length = random_range(33, packet.size() - 1);
    end
    if (fault == FAULT_PADDING) begin
      for (int index = random_range(1, 22); index > 0; index--) begin
        packet.push_back(8'($urandom));
      end
    end
    if (fault == FAULT_SHORT) begin
      while (packet.size() > 20) begin
        void'(packet.pop_back());
      end
      for (int index = random_range(0, 11); index > 0; index--) begin
        packet.push_back(8'($urandom));
      end
      delivered = packet.size();
    end
    if (fault == FAULT_LENGTH_SHORT) begin
      total_length = random_range(20, 31);
    end

    // IPv4 header
    bundle = random_range(0, BUNDLES - 1);
    if (bundle == BUNDLE_OFF) begin
      bundle = BUNDLE_OFF + 1;
    end
    port = PORT_BASE + bundle;
    if (fault == FAULT_PORT_UNKNOWN) begin
      port = 1234;
    end
    if (fault == FAULT_PORT_DISABLED) begin
      port = PORT_BASE + BUNDLE_OFF;
    end
    packet[0] = (fault == FAULT_VERSION) ? 8'h65 : ((fault == FAULT_IHL) ? 8'h46 : 8'h45);
    packet[1] = 8'h00;
    put_16(2, total_length);
    put_16(4, random_range(0, 65535));
    put_16(6, 16'h4000);
    packet[8] = 8'd64;
    packet[9] = (fault == FAULT_PROTOCOL) ? 8'd6 : 8'd17;
    put_16(10, 0);
    for (int index = 12; index < 20; index++) begin
      packet[index] = 8'($urandom);
    end
    put_16(10, header_checksum() ^ ((fault == FAULT_CHECKSUM) ? 16'h0100 : 16'h0000));
    if (packet.size() >= 32) begin
      put_16(20, random_range(1024, 65535));
      put_16(22, port);
      put_16(24, total_length - 20);
      put_16(26, 0);
      for (int index = 28; index < 32; index++) begin
        packet[index] = 8'($urandom);
      end
    end

    // expected outcome
    fault_seen[fault]++;
    optional = (xrst_word >= 0);
    if (fault inside {FAULT_VERSION, FAULT_IHL, FAULT_PROTOCOL, FAULT_CHECKSUM,
                      FAULT_SHORT, FAULT_LENGTH_SHORT}) begin
      expect_pkt_dropped++;
    end else if (fault inside {FAULT_PORT_UNKNOWN, FAULT_PORT_DISABLED}) begin
      expect_port_misses++;
    end else begin
      reference_parse(32, (total_length < delivered) ? total_length : delivered, optional);
    end

    // FIFO words, with garbage in the unused lanes of the last word
    words = (packet.size() + 3) / 4;
    for (int index = 0; index < words; index++) begin
      if (index == xrst_word) begin
        word = '0;
        word.xrst = 1'b1;
        feed.push_back(word);
        // words without sop after the reset must be dropped
        for (int extra = random_range(0, 3); extra > 0; extra--) begin
          word = '0;
          word.data = $urandom;
          word.nbytes = 3'd4;
          word.eop = (extra == 1);
          feed.push_back(word);
        end
        return;
      end
      word.data = $urandom;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * index + lane < packet.size()) begin
          word.data[31 - 8 * lane -: 8] = packet[4 * index + lane];
        end
      end
      word.sop    = (index == 0);
      word.eop    = (index == words - 1);
      word.nbytes = word.eop ? 3'(packet.size() - 4 * index) : 3'd4;
      word.xrst   = 1'b0;
      feed.push_back(word);
    end
  endfunction

  // FEEDER
  int  feed_gap_percent = 20;
  bit  feed_busy;

  initial begin
    in_valid  = 1'b0;
    in_data   = '0;
    in_sop    = 1'b0;
    in_eop    = 1'b0;
    in_nbytes = '0;
    in_xrst   = 1'b0;
    feed_busy = 1'b0;
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (in_valid && !in_ready) begin
        continue;
      end
      in_valid  = 1'b0;
      feed_busy = (feed.size() != 0);
      if ((feed.size() != 0) && (random_range(0, 99) >= feed_gap_percent)) begin
        if (feed[0].xrst) begin
          void'(feed.pop_front());
          in_xrst = 1'b1;
          repeat (random_range(2, 6)) @(negedge clk);
          in_xrst = 1'b0;
        end else begin
          in_valid  = 1'b1;
          in_data   = feed[0].data;
          in_sop    = feed[0].sop;
          in_eop    = feed[0].eop;
          in_nbytes = feed[0].nbytes;
          void'(feed.pop_front());
        end
      end
    end
  end

  // CELL SINK AND CHECKER
  int          sink_ready_percent = 80;
  logic [31:0] cell_words [$];
  int          cell_conn;
  bit          cell_open;
  int          last_cell_cycle;
  int          conn_cell_cycle [64];
  int          first_cell_cycle;
  int          cells_in_window;
  bit          window_open;

  byte unsigned partial [64][$];     // bytes of a minicell continued into the next cell
  bit           sn_expected [64];
  bit           resync [64];         // a cell of this connection was abandoned
  bit           lenient [64];        // minicells may be missing before the next match
  int           cells_started [64];  // sends started, counted inside the packer
  int           cells_done [64];     // cells received or abandoned
  int           restart_at [64][$];  // first cell started after a PACK_CFG write
  bit           xrst_request;

  // Compares a completed minicell with what the connection expects
  function automatic void minicell_out(input int conn);
    bit matched;
    matched = 1'b0;
    while (expected_data[conn].size() != 0) begin
      if (expected_data[conn][0] == partial[conn]) begin
        matched = 1'b1;
        void'(expected_data[conn].pop_front());
        void'(expected_optional[conn].pop_front());
        break;
      end
      if (expected_optional[conn][0] || lenient[conn]) begin
        optional_dropped++;
        void'(expected_data[conn].pop_front());
        void'(expected_optional[conn].pop_front());
        continue;
      end
      break;
    end
    if (!matched) begin
      fail($sformatf("conn %0d: minicell of %0d bytes does not match (%0d expected pending)",
                     conn, partial[conn].size(), expected_data[conn].size()));
    end
    lenient[conn] = 1'b0;
    minicells_seen++;
    partial[conn].delete();
  endfunction

  function automatic int minicell_length(input int conn);
    if (partial[conn].size() < 3) begin
      return -1;
    end
    return int'(partial[conn][1][7:2]) + 4;
  endfunction

  int trace_conn = -1;

  // Sends started, read inside the packer, so a cell started before a PACK_CFG write is
  // told apart from the first one after it.
  always @(posedge clk) begin
    if (rst_n && u_packer.send_start) begin
      cells_started[int'(u_packer.start_conn)]++;
    end
  end

  // PENDING LIST
  localparam int PENDING_FIRST = 24;

  // connections from PENDING_FIRST up, past the one rewritten during traffic
  function automatic int pending_conn(input int index);
    return (PENDING_FIRST + index < CONN_REWRITTEN) ? PENDING_FIRST + index : PENDING_FIRST + index + 1;
  endfunction

  int   pending_conns;
  int   list_full_cycles = 0;
  int   chunk_held_cycles = 0;
  logic full_chunk_held;     // chunk that fills a cell, held by the list test alone

  assign full_chunk_held = (u_packer.path_state == u_packer.PATH_RUN) && !u_packer.path_hold
                        && !u_packer.arm_valid && u_packer.mc_valid && !u_packer.interlock
                        && !u_packer.timer_take && !u_packer.egress_reset_seen && u_packer.cell_full
                        && !u_packer.chunk_go;

  always @(posedge clk) begin
    if (rst_n && (&u_packer.pending_valid)) begin
      list_full_cycles++;
    end
    if (rst_n && full_chunk_held) begin
      chunk_held_cycles++;
    end
  end

  // a chunk that fills a cell waits for list room only while every entry is valid
  assert property (@(posedge clk) disable iff (!rst_n) full_chunk_held |-> &u_packer.pending_valid)
    else fail($sformatf("chunk that fills a cell held with pending_valid %b", u_packer.pending_valid));

  // EXPIRED TIMER AHEAD OF THE LIST
  int   timer_first_takes = 0;
  logic timer_first_take;     // take that the timer's priority decides

  assign timer_first_take = u_packer.pending_take && u_packer.timer_valid
                         && (u_packer.timer_match != '0)
                         && (u_packer.timer_match
                             != (((u_packer.path_state == u_packer.PATH_RUN) && u_packer.current_waits)
                                 ? u_packer.pending_match : 1));

  always @(posedge clk) begin
    if (rst_n && timer_first_take) begin
      timer_first_takes++;
    end
  end

  // the full cell of an expired connection leaves ahead of every other pending cell
  assert property (@(posedge clk) disable iff (!rst_n)
                   u_packer.pending_take && u_packer.timer_valid && (u_packer.timer_match != '0)
                   |-> (u_packer.take_conn == u_packer.timer_conn))
    else fail($sformatf("take of conn %0d while conn %0d has expired with a full cell pending",
                        u_packer.take_conn, u_packer.timer_conn));

  // TIMER WAIT FLAG
  int         timer_flag_errors = 0;
  int         timer_push_cycles = 0;
  logic       pushed;
  logic [5:0] pushed_conn;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= 1'b0;
    end else begin
      pushed      <= u_packer.pending_push;
      pushed_conn <= u_packer.start_conn;
    end
  end

  // full cell of the latched connection pushed in the cycle before
  always @(posedge clk) begin
    if (rst_n && pushed && u_packer.timer_valid && (u_packer.timer_conn == pushed_conn)) begin
      timer_push_cycles++;
    end
  end

  // timer_waits must be the list's match with the latched connection in every cycle
  assert property (@(posedge clk) disable iff (!rst_n)
                   u_packer.timer_valid |-> (u_packer.timer_waits == (u_packer.timer_match != '0)))
    else begin
      timer_flag_errors++;
      fail($sformatf("conn %0d at %0d ns: timer_waits %b, timer_match %b",
                     $sampled(u_packer.timer_conn), $time, $sampled(u_packer.timer_waits),
                     $sampled(u_packer.timer_match)));
    end

  // MINICELL STREAM FORM
  int         stream_first_cycle [64];
  int         stream_left;
  logic [5:0] stream_len;
  logic [5:0] stream_conn;

  initial begin
    stream_left = 0;
  end

  always @(posedge clk) begin
    if (rst_n && mc_valid && mc_ready) begin
      if (mc_first) begin
        if (stream_left != 0) begin
          fail("minicell stream: first word inside a minicell");
        end
        if ((mc_len < 6'd4) || (mc_len > 6'd48)) begin
          fail($sformatf("minicell stream: length %0d", mc_len));
        end
        stream_len  = mc_len;
        stream_conn = mc_conn;
        stream_first_cycle[mc_conn] = cycle;
        stream_left = (int'(mc_len) + 3) / 4;
      end else if (stream_left == 0) begin
        fail("minicell stream: word outside a minicell");
      end
      if ((mc_len != stream_len) || (mc_conn != stream_conn)) begin
        fail("minicell stream: length or connection changed inside a minicell");
      end
      stream_left--;
      if (mc_last != (stream_left == 0)) begin
        fail("minicell stream: last flag");
      end
      if (mc_last && (stream_len[1:0] != 2'd0)
          && ((mc_data << (8 * int'(stream_len[1:0]))) != 32'd0)) begin
        fail($sformatf("minicell stream: unused lanes of the last word %08h", mc_data));
      end
    end
  end

  always @(posedge clk) begin
    if ((trace_conn >= 0) && mc_valid && mc_ready && (int'(mc_conn) == trace_conn)) begin
      $display("%0d MC first=%0d last=%0d len=%0d data=%08h", cycle, mc_first, mc_last, mc_len, mc_data);
    end
    if ((trace_conn >= 0) && pcs_p0_en && pcs_p0_we && (int'(pcs_p0_addr[9:4]) == trace_conn)) begin
      $display("%0d WR word=%0d mask=%b data=%08h", cycle, pcs_p0_addr[3:0], pcs_p0_wmask, pcs_p0_wdata);
    end
    if ((trace_conn >= 0) && pcs_p1_en && (int'(pcs_p1_addr[9:4]) == trace_conn)) begin
      $display("%0d RD word=%0d", cycle, pcs_p1_addr[3:0]);
    end
  end

  function automatic void check_cell();
    byte unsigned payload [48];
    logic [7:0] stf;
    int osf;
    int position;
    int need;
    int continued;
    for (int word = 1; word < 13; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        payload[4 * (word - 1) + lane] = cell_words[word][31 - 8 * lane -: 8];
      end
    end
    cells_seen++;
    if (cell_conn == trace_conn) begin
      $display("%0d CELL %p", cycle, cell_words);
    end
    if (cell_words[0] != atm_header(cell_conn)) begin
      fail($sformatf("conn %0d: ATM header %08h", cell_conn, cell_words[0]));
    end
    if (!conn_enabled[cell_conn]) begin
      fail($sformatf("conn %0d: cell from a disabled connection", cell_conn));
    end
    stf = payload[0];
    osf = int'(stf[7:2]);
    if (!stf_parity_ok(stf)) begin
      fail($sformatf("conn %0d: STF parity %02h", cell_conn, stf));
    end
    if (osf > 47) begin
      fail($sformatf("conn %0d: OSF %0d", cell_conn, osf));
      osf = 47;
    end
    if (osf != 0) begin
      cells_continued++;
    end
    if (osf == 47) begin
      cells_spanned++;
    end

    // The first cell started after a PACK_CFG write has SN 0 and nothing continued.
    if ((restart_at[cell_conn].size() != 0) && (cells_done[cell_conn] >= restart_at[cell_conn][0])) begin
      while ((restart_at[cell_conn].size() != 0) && (cells_done[cell_conn] >= restart_at[cell_conn][0])) begin
        void'(restart_at[cell_conn].pop_front());
      end
      lenient[cell_conn]     = 1'b1;
      sn_expected[cell_conn] = 1'b0;
      partial[cell_conn].delete();
    end
    cells_done[cell_conn]++;

    // After an abandoned cell the continuation is skipped and the SN taken as it comes.
    position = 1;
    if (resync[cell_conn]) begin
      resync[cell_conn]      = 1'b0;
      lenient[cell_conn]     = 1'b1;
      sn_expected[cell_conn] = stf[1];
      partial[cell_conn].delete();
      position = 1 + osf;
    end
    if (stf[1] != sn_expected[cell_conn]) begin
      fail($sformatf("conn %0d: SN %0d, expected %0d", cell_conn, stf[1], sn_expected[cell_conn]));
    end
    sn_expected[cell_conn] = !stf[1];

    // continuation of the minicell from the previous cell
    if (partial[cell_conn].size() != 0) begin
      continued = 0;
      while (position < 48) begin
        partial[cell_conn].push_back(payload[position]);
        position++;
        continued++;
        need = minicell_length(cell_conn);
        if ((need > 0) && (partial[cell_conn].size() == need)) begin
          minicell_out(cell_conn);
          break;
        end
      end
      if ((position == 48) ? (osf != 47) : (osf != continued)) begin
        fail($sformatf("conn %0d: OSF %0d, continuation %0d", cell_conn, osf, continued));
      end
    end else if ((position == 1) && (osf != 0)) begin
      fail($sformatf("conn %0d: OSF %0d with nothing continued", cell_conn, osf));
    end

    // minicells starting in this cell, then zero padding
    while (position < 48) begin
      if ((partial[cell_conn].size() == 0) && (payload[position] == 8'd0)) begin
        cells_padded_seen++;
        for (int rest = position; rest < 48; rest++) begin
          if (payload[rest] != 8'd0) begin
            fail($sformatf("conn %0d: padding byte %0d is %02h", cell_conn, rest, payload[rest]));
            break;
          end
        end
        break;
      end
      partial[cell_conn].push_back(payload[position]);
      position++;
      need = minicell_length(cell_conn);
      if ((need > 0) && (partial[cell_conn].size() == need)) begin
        minicell_out(cell_conn);
      end
    end
  endfunction

  initial begin
    out_ready = 1'b0;
    out_xrst = 1'b0;
    cell_open = 1'b0;
    window_open = 1'b0;
    xrst_request = 1'b0;
    cells_in_window = 0;
    forever begin
      @(negedge clk);
      if (xrst_request && out_valid && !out_first && cell_open && (cell_words.size() >= 3)) begin
        // reset the egress crossing in the middle of a cell
        xrst_request = 1'b0;
        out_xrst  = 1'b1;
        out_ready = 1'b0;
        // the packer drops the rest of the cell that the FIFO was taking
        cells_abandoned++;
        resync[cell_conn] = 1'b1;
        cells_done[cell_conn]++;
        cell_open = 1'b0;
        repeat (12) @(negedge clk);
        out_xrst = 1'b0;
        continue;
      end
      out_ready = (random_range(0, 99) < sink_ready_percent);
      @(posedge clk);
      if (out_valid && out_ready) begin
        if (out_first) begin
          if (cell_open) begin
            fail("cell cut short by a new first word");
          end
          cell_words.delete();
          cell_conn = int'(out_conn);
          cell_open = 1'b1;
        end else if (!cell_open) begin
          fail("word outside a cell");
        end else if (int'(out_conn) != cell_conn) begin
          fail("connection changed inside a cell");
        end
        if (cell_open) begin
          cell_words.push_back(out_data);
          if (cell_words.size() == 13) begin
            check_cell();
            cell_open = 1'b0;
            last_cell_cycle = cycle;
            conn_cell_cycle[cell_conn] = cycle;
            if (window_open) begin
              if (cells_in_window == 0) begin
                first_cell_cycle = cycle;
              end
              cells_in_window++;
            end
          end
        end
      end
    end
  end

  // CONFIGURATION ACCESS
  task automatic cfg_access(input bit to_packer, input bit write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge clk);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    if (to_packer) begin
      p_cfg_valid = 1'b1;
    end else begin
      m_cfg_valid = 1'b1;
    end
    @(negedge clk);
    p_cfg_valid = 1'b0;
    m_cfg_valid = 1'b0;
    waited = 1;
    while (!(to_packer ? p_cfg_ack : m_cfg_ack)) begin
      @(negedge clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("no acknowledge for address %03h", address));
        break;
      end
    end
    result = to_packer ? p_cfg_rdata : m_cfg_rdata;
  endtask

  task automatic cfg_put(input bit to_packer, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(to_packer, 1'b1, address, data, ignored);
  endtask

  task automatic cfg_check(input bit to_packer, input logic [11:0] address, input int value,
                           input string name);
    logic [31:0] result;
    cfg_access(to_packer, 1'b0, address, 32'd0, result);
    if (result != 32'(value)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, result, value));
    end else begin
      $display("  %-14s %0d", name, result);
    end
  endtask

  // Waits until nothing moves in the path for a while
  task automatic wait_quiet(input int quiet_cycles);
    int still;
    still = 0;
    while (still < quiet_cycles) begin
      @(posedge clk);
      if ((feed.size() != 0) || feed_busy || in_valid || mc_valid || middle_valid || pack_valid
          || out_valid || u_packer.send_busy) begin
        still = 0;
      end else begin
        still++;
      end
    end
  endtask

  // A CU_TIMEOUT write leaves running timers alone, so cells started under a long timeout are
  // flushed by a tick in every cycle until that timeout has passed.
  task automatic expire_timers(input int ticks);
    fast_ticks = 1'b1;
    repeat (ticks + 1000) @(posedge clk);
    fast_ticks = 1'b0;
  endtask

  // Abandons the cell being sent by a reset of the egress crossing
  task automatic egress_reset();
    xrst_request = 1'b1;
    while (xrst_request) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  // Throughput: cells out per core cycle with the input always full
  task automatic measure(input string name, input int length_mode, input int packets,
                         input int conn_count);
    int conn_next;
    real per_cell;
    feed_gap_percent   = 0;
    sink_ready_percent = 100;
    conn_next = 0;
    for (int index = 0; index < packets; index++) begin
      make_packet(FAULT_NONE, length_mode, -1, 512, 8 + conn_next);
      conn_next = (conn_next + 1) % conn_count;
    end
    cells_in_window = 0;
    window_open = 1'b1;
    while (feed.size() != 0) begin
      @(posedge clk);
    end
    wait_quiet(40);
    window_open = 1'b0;
    per_cell = real'(last_cell_cycle - first_cell_cycle) / real'(cells_in_window - 1);
    $display("FIGURE reverse_%s_cycles_per_cell %.1f (%0d cells)", name, per_cell, cells_in_window);
    if (per_cell > 55.0) begin
      fail($sformatf("%s: %.1f core cycles per cell, above 55", name, per_cell));
    end
    feed_gap_percent   = 20;
    sink_ready_percent = 80;
  endtask

  // TEST SEQUENCE
  int seed;
  int break_check;

  initial begin
    logic [31:0] result;
    fault_t      fault;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%d", trace_conn)) begin
      trace_conn = -1;
    end
    if (!$value$plusargs("break=%d", break_check)) begin
      break_check = 0;
    end
    void'($urandom(seed));
    // a falling edge is needed, so the flops behind closed clock gates are reset too
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    m_cfg_valid = 1'b0;
    p_cfg_valid = 1'b0;
    cfg_write   = 1'b0;
    cfg_addr    = '0;
    cfg_wdata   = '0;
    for (int conn = 0; conn < 64; conn++) begin
      sn_expected[conn] = 1'b0;
      resync[conn]      = 1'b0;
      lenient[conn]     = 1'b0;
      cells_started[conn] = 0;
      cells_done[conn]    = 0;
      conn_enabled[conn] = (conn < CONNS_USED) && (conn != CONN_DISABLED);
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // configuration
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      bundle_enabled[bundle] = (bundle != BUNDLE_OFF);
      cfg_put(1'b0, 12'(bundle), {bundle_enabled[bundle], 15'd0, 16'(PORT_BASE + bundle)});
    end
    cfg_access(1'b0, 1'b0, 12'(BUNDLES - 1), 32'd0, result);
    if (result != {1'b1, 15'd0, 16'(PORT_BASE + BUNDLES - 1)}) begin
      fail($sformatf("MATCH_CFG read back %08h", result));
    end
    for (int conn = 0; conn < 64; conn++) begin
      cfg_put(1'b1, 12'h200 + 12'(conn), atm_header(conn) ^ ((break_check == 1) ? 32'h1 : 32'h0));
    end
    cfg_access(1'b1, 1'b0, 12'h205, 32'd0, result);
    if (result != atm_header(5)) begin
      fail($sformatf("ATM header read back %08h", result));
    end
    cfg_put(1'b1, 12'h100, 32'd40);
    for (int conn = 0; conn < 64; conn++) begin
      if (conn_enabled[conn]) begin
        cfg_put(1'b1, 12'(conn), 32'h8000_0000);
      end
    end

    // random traffic with every fault kind
    $display("random traffic");
    for (int index = 0; index < 400; index++) begin
      if (random_range(0, 99) < 55) begin
        fault = FAULT_NONE;
      end else begin
        fault = fault_t'(random_range(1, FAULT_COUNT - 1));
      end
      make_packet(fault, 0, -1, random_range(5, 512), -1);
      while (feed.size() > 200) begin
        @(posedge clk);
      end
    end

    // reset of the packet ingress crossing in mid-packet, twice
    $display("ingress crossing reset");
    for (int index = 0; index < 2; index++) begin
      make_packet(FAULT_NONE, 0, random_range(9, 60), 400, 20);
      make_packet(FAULT_NONE, 0, -1, 300, -1);
    end

    // reset of the egress crossing while a cell is being sent
    $display("egress crossing reset");
    for (int index = 0; index < 10; index++) begin
      make_packet(FAULT_NONE, 0, -1, 512, -1);
    end
    egress_reset();
    wait_quiet(50);

    // enabling a connection again empties its partial cell
    $display("connection re-enable");
    cfg_put(1'b1, 12'h100, 32'd60000);
    repeat (20) @(negedge clk);
    cfg_put(1'b1, 12'h100, 32'd0);
    expire_timers(40);
    wait_quiet(300);
    cfg_put(1'b1, 12'h100, 32'd60000);
    make_packet(FAULT_NONE, 30, -1, 60, 12);
    wait_quiet(100);
    if (expected_data[12].size() == 0) begin
      fail("connection 12 holds nothing before the re-enable");
    end
    cfg_put(1'b1, 12'd12, 32'h8000_0000);
    expected_data[12].delete();
    expected_optional[12].delete();
    partial[12].delete();
    sn_expected[12] = 1'b0;
    make_packet(FAULT_NONE, 20, -1, 100, 12);
    wait_quiet(100);
    cfg_put(1'b1, 12'h100, 32'd40);

    // CU timer: one minicell alone leaves after CU_TIMEOUT ticks
    $display("CU timer");
    cfg_put(1'b1, 12'h100, 32'd30);
    wait_quiet(100);
    conn_cell_cycle[21] = 0;
    make_packet(FAULT_NONE, 10, -1, 5, 21);
    wait_quiet(30 * TICK_PERIOD + 200);
    begin
      int delay;
      delay = conn_cell_cycle[21] - stream_first_cycle[21];
      $display("  cell after %0d cycles, CU_TIMEOUT 30 ticks of %0d cycles", delay, TICK_PERIOD);
      if ((conn_cell_cycle[21] == 0) || (delay < 29 * TICK_PERIOD) || (delay > 30 * TICK_PERIOD + 100)) begin
        fail($sformatf("CU timer sent the cell after %0d cycles", delay));
      end
    end
    cfg_put(1'b1, 12'h100, 32'd60000);
    conn_cell_cycle[21] = 0;
    make_packet(FAULT_NONE, 10, -1, 5, 21);
    repeat (3000) @(posedge clk);
    if (conn_cell_cycle[21] != 0) begin
      fail("a cell left long before CU_TIMEOUT");
    end
    cfg_put(1'b1, 12'h100, 32'd0);
    expire_timers(60000);
    wait_quiet(100);

    // a disabled connection drops its minicells and is empty when enabled again
    $display("connection disable");
    cfg_put(1'b1, 12'h100, 32'd60000);
    make_packet(FAULT_NONE, 0, -1, 100, 22);
    wait_quiet(100);
    cfg_put(1'b1, 12'd22, 32'h0000_0000);
    conn_enabled[22] = 1'b0;
    expected_data[22].delete();
    expected_optional[22].delete();
    partial[22].delete();
    cfg_check(1'b1, 12'd22, 0, "PACK_CFG[22]");
    make_packet(FAULT_NONE, 0, -1, 200, 22);
    wait_quiet(100);
    cfg_put(1'b1, 12'd22, 32'h8000_0000);
    conn_enabled[22] = 1'b1;
    sn_expected[22] = 1'b0;
    cfg_check(1'b1, 12'd22, 32'h8000_0000, "PACK_CFG[22]");
    make_packet(FAULT_NONE, 0, -1, 200, 22);
    cfg_put(1'b1, 12'h100, 32'd40);

    // PACK_CFG writes in the middle of traffic
    $display("connection write during traffic");
    for (int index = 0; index < 12; index++) begin
      make_packet(FAULT_NONE, 0, -1, 400, (index % 2 == 0) ? CONN_REWRITTEN : -1);
    end
    for (int index = 0; index < 6; index++) begin
      repeat (random_range(100, 600)) @(negedge clk);
      @(negedge clk);
      cfg_write   = 1'b1;
      cfg_addr    = 12'(CONN_REWRITTEN);
      cfg_wdata   = 32'h8000_0000;
      p_cfg_valid = 1'b1;
      @(negedge clk);
      p_cfg_valid = 1'b0;
      // the write takes effect in this cycle, in which no send starts
      restart_at[CONN_REWRITTEN].push_back(cells_started[CONN_REWRITTEN]);
      repeat (8) @(negedge clk);
    end
    wait_quiet(100);

    // unmapped addresses and registers
    cfg_check(1'b1, 12'h100, 40, "CU_TIMEOUT");
    cfg_check(1'b1, 12'h303, 0, "packer 0x303");
    cfg_check(1'b1, 12'h0C0, 0, "packer 0x0C0");
    cfg_check(1'b0, 12'h105, 0, "matcher 0x105");
    cfg_check(1'b0, 12'(BUNDLES), 0, "matcher MATCH_CFG[BUNDLES]");
    cfg_check(1'b0, 12'h800, 0, "matcher 0x800");

    // sustained rate
    $display("sustained rate");
    cfg_put(1'b1, 12'h100, 32'd60000);
    measure("short", 4, 8, 4);
    measure("long", 48, 8, 4);
    measure("one_conn", 0, 8, 1);
    measure("mixed", 0, 16, 16);
    cfg_put(1'b1, 12'h100, 32'd40);

    // pending list full: one 47-byte minicell fills a cell on each of PENDING_DEPTH + 4
    // connections while the cell output is stalled. The send engine takes the first cell, so
    // the list fills whatever its depth.
    $display("pending list");
    pending_conns = u_packer.PENDING_DEPTH + 4;
    if (pending_conn(pending_conns - 1) >= CONNS_USED) begin
      fail($sformatf("the pending list test needs %0d connections from %0d, only %0d are enabled",
                     pending_conns, PENDING_FIRST, CONNS_USED));
    end
    sink_ready_percent = 0;
    for (int index = 0; index < pending_conns; index++) begin
      make_packet(FAULT_NONE, 47, -1, 40, pending_conn(index));
    end
    repeat (600) @(posedge clk);
    sink_ready_percent = 80;
    wait_quiet(100);

    // expired timer ahead of the list: with the output stalled, five full cells go ahead, then
    // a 48-byte minicell whose last byte starts a timed cell, then a full cell and a short
    // minicell on which the data path waits. The expired connection's full cell must go first.
    $display("expired timer ahead of the pending list");
    cfg_put(1'b1, 12'h100, 32'd20);
    sink_ready_percent = 0;
    for (int index = 0; index < 5; index++) begin
      make_packet(FAULT_NONE, 47, -1, 40, pending_conn(index));
    end
    make_packet(FAULT_NONE, 48, -1, 40, pending_conn(5));
    begin
      int waited;
      waited = 0;
      while (!(u_packer.timer_valid && (u_packer.timer_conn == 6'(pending_conn(5))))
             && (waited < 2000)) begin
        @(posedge clk);
        waited++;
      end
      make_packet(FAULT_NONE, 47, -1, 40, pending_conn(6));
      make_packet(FAULT_NONE, 10, -1, 5, pending_conn(6));
      waited = 0;
      while (!((u_packer.path_state == u_packer.PATH_RUN) && u_packer.current_waits
               && (u_packer.current_conn == 6'(pending_conn(6))))
             && (waited < 2000)) begin
        @(posedge clk);
        waited++;
      end
    end
    sink_ready_percent = 80;
    wait_quiet(100);
    cfg_put(1'b1, 12'h100, 32'd40);

    // drain: every partial cell leaves on its timer
    expire_timers(60000);
    wait_quiet(40 * TICK_PERIOD + 400);

    for (int conn = 0; conn < 64; conn++) begin
      // a connection whose cell was emptied or abandoned may end with a cut minicell
      if (resync[conn] || lenient[conn] || (restart_at[conn].size() != 0)) begin
        expected_data[conn].delete();
        expected_optional[conn].delete();
        partial[conn].delete();
      end
      while ((expected_data[conn].size() != 0) && expected_optional[conn][0]) begin
        void'(expected_data[conn].pop_front());
        void'(expected_optional[conn].pop_front());
      end
      if (expected_data[conn].size() != 0) begin
        fail($sformatf("conn %0d: %0d minicells never came out", conn, expected_data[conn].size()));
      end
      if (partial[conn].size() != 0) begin
        fail($sformatf("conn %0d: minicell left open at the end", conn));
      end
    end

    $display("counters");
    cfg_check(1'b0, 12'h100, expect_pkt_dropped, "PKT_DROPPED");
    cfg_check(1'b0, 12'h101, expect_port_misses, "PORT_MISSES");
    cfg_check(1'b0, 12'h102, expect_bad_entry, "BAD_ENTRY");
    cfg_check(1'b0, 12'h103, expect_hdr_errors, "HDR_ERRORS");
    cfg_check(1'b0, 12'h104, expect_cut_minicells, "CUT_MINICELLS");
    cfg_check(1'b1, 12'h300, cells_seen, "CELLS_OUT");
    cfg_check(1'b1, 12'h301, cells_padded_seen, "CELLS_PADDED");
    cfg_check(1'b1, 12'h302, expect_mc_dropped, "MC_DROPPED");

    $display("packets by fault:");
    for (fault_t kind = kind.first(); kind != FAULT_COUNT; kind = kind.next()) begin
      $display("  %-20s %0d", kind.name(), fault_seen[kind]);
    end
    $display("minicells expected %0d, seen %0d, skipped %0d", minicells_expected, minicells_seen,
             optional_dropped);
    $display("cells %0d: padded %0d, continued %0d, spanned %0d, abandoned %0d; cycles %0d",
             cells_seen, cells_padded_seen, cells_continued, cells_spanned, cells_abandoned, cycle);
    $display("FIGURE reverse_pending_full_cycles %0d (chunk held for room %0d)", list_full_cycles,
             chunk_held_cycles);
    if (list_full_cycles == 0) begin
      fail("the pending list was never full");
    end
    $display("FIGURE reverse_timer_first_takes %0d", timer_first_takes);
    if (timer_first_takes == 0) begin
      fail("no take was decided by an expired timer");
    end
    $display("timer flag: %0d pushes of the latched connection, %0d mismatches", timer_push_cycles,
             timer_flag_errors);
    if (timer_push_cycles == 0) begin
      fail("no full cell of the latched connection was pushed");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(12.0 * 2000000);
    fail("timeout");
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
