  // TEST: CU_OWN_ORDER
  // Bundle packets keep pkt_in_valid high with 47-byte minicells, each filling a cell of one of
  // connections 8 to 23, so the pending list stays full. Each packet also brings a pair for a
  // trial connection x (0 to 7 in turn): a 47-byte minicell that fills x's cell, then 4 to 12
  // bytes that open its next cell. That cell's CU timer runs out while the full cell waits in the
  // list, and the padded cell must still leave after it. Every connection's cells are followed on
  // cell_out against its minicells, so a cell out of order shows as a wrong SN, OSF or byte.
  localparam int OWN_TRIAL_CONNS = 8;
  localparam int OWN_LOAD_FIRST  = 8;
  localparam int OWN_LOAD_LAST   = 23;
  localparam int OWN_CU_MIN      = 60;
  localparam int OWN_CU_MAX      = 300;

  bit own_feed_on = 0;
  bit own_watch = 0;
  int own_packets = 0;
  int own_cu_writes = 0;
  int own_order_errors = 0;

  // minicells sent on each connection, and the bytes of each seen on cell_out
  minicell own_minicells[CONNS][$];
  int own_taken[CONNS][$];
  int own_next[CONNS];
  bit own_sn[CONNS];
  int own_cells[CONNS];
  int own_ahead_at[CONNS][$];     // first minicell of a cell that overtook
  bit own_ahead_sn[CONNS][$];     // SN due after it

  function automatic void own_add(ref octets_t body, input int c, input int li);
    minicell m;
    m = new;
    m.conn = c;
    m.data = sb.packer_sender[c].build(li);
    own_minicells[c].push_back(m);
    own_taken[c].push_back(0);
    body.push_back(8'(c));
    foreach (m.data[j]) body.push_back(m.data[j]);
  endfunction

  function automatic packet_item own_packet(int x);
    packet_item item;
    octets_t body;
    int loads;
    int place;
    loads = sb.reverse_random.range(5, 2);
    place = sb.reverse_random.range(loads, 0);
    for (int n = 0; n <= loads; n++) begin
      if (n == place) begin
        own_add(body, x, 43);
        own_add(body, x, sb.reverse_random.range(8, 0));
      end
      if (n < loads) own_add(body, sb.reverse_random.range(OWN_LOAD_LAST, OWN_LOAD_FIRST), 43);
    end
    item = new;
    item.data = sb.bundle_packet(0, body, sb.reverse_random);
    return item;
  endfunction

  // two packets kept queued, so pkt_in_valid stays 1 from one packet to the next
  task automatic feed_own_order();
    while (own_feed_on) begin
      while (sb.packet_queue.size() < 2) begin
        sb.packet_queue.push_back(own_packet(own_packets % OWN_TRIAL_CONNS));
        own_packets++;
        if (sb.test_random.range(2, 0) == 0) begin
          post_write(REG_CU_TIMEOUT, 32'(sb.test_random.range(OWN_CU_MAX, OWN_CU_MIN)));
          own_cu_writes++;
        end
      end
      @(negedge clk_pkt);
    end
  endtask

  // Walks the cell's 47 bytes through the connection's minicells from minicell first on, and
  // returns 0 where they differ. With take set the bytes are counted as delivered.
  function automatic bit own_walk(int c, int first, bit [7:0] p[48], bit take);
    int pos;
    int m;
    pos = 1;
    m = first;

    // tail continued from the cell before
    if (m < own_minicells[c].size() && own_taken[c][m] > 0) begin
      int count;
      int done;
      done = own_taken[c][m];
      count = own_minicells[c][m].data.size() - done;
      if (count > 47) count = 47;
      for (int i = 0; i < count; i++)
        if (p[pos + i] != own_minicells[c][m].data[done + i]) return 0;
      if (take) own_taken[c][m] += count;
      pos += count;
      m++;
    end

    // whole minicells, a head, or padding
    while (pos < 48) begin
      int count;
      if (p[pos] == 8'h00) begin
        for (int i = pos; i < 48; i++)
          if (p[i] != 8'h00) return 0;
        return 1;
      end
      if (m >= own_minicells[c].size() || own_taken[c][m] != 0) return 0;
      count = own_minicells[c][m].data.size();
      if (count > 48 - pos) count = 48 - pos;
      for (int i = 0; i < count; i++)
        if (p[pos + i] != own_minicells[c][m].data[i]) return 0;
      if (take) own_taken[c][m] += count;
      pos += count;
      m++;
    end
    return 1;
  endfunction

  function automatic void own_cell_seen(int c, logic [15:0] beats[26], realtime t_soc);
    bit [7:0] p[48];
    bit sn;
    bit [5:0] osf;
    int next;
    int expected_osf;
    int found;
    string what;
    for (int k = 2; k < 26; k++) begin
      p[2 * k - 4] = beats[k][15:8];
      p[2 * k - 3] = beats[k][7:0];
    end
    sn = p[0][1];
    osf = p[0][7:2];
    own_cells[c]++;

    next = own_next[c];
    expected_osf = 0;
    if (next < own_minicells[c].size() && own_taken[c][next] > 0) begin
      expected_osf = own_minicells[c][next].data.size() - own_taken[c][next];
      if (expected_osf > 47) expected_osf = 47;
    end

    if (sn == own_sn[c] && int'(osf) == expected_osf && own_walk(c, next, p, 0)) begin
      void'(own_walk(c, next, p, 1));
      own_sn[c] = !sn;
    end else begin
      // A cell that overtook starts a later minicell. Its bytes are taken there and the SN due
      // after it is kept until the cells it overtook are in, so those are not reported again.
      found = -1;
      if (osf == 0)
        for (int m = next; m < own_minicells[c].size(); m++)
          if (own_taken[c][m] == 0 && own_walk(c, m, p, 0)) begin
            found = m;
            break;
          end
      if (found > next)
        what = $sformatf(", it carries minicell %0d of the connection ahead of minicell %0d", found, next);
      else if (found == next) what = "";
      else what = ", its bytes follow no minicell of the connection";
      own_order_errors++;
      sb.fail($sformatf("cu_own_order: conn %0d cell %0d at %0.1f ns has SN %0d OSF %0d, expected SN %0d OSF %0d%s",
                        c, own_cells[c], t_soc, sn, osf, own_sn[c], expected_osf, what));
      if (found >= 0) void'(own_walk(c, found, p, 1));
      if (found > next) begin
        own_ahead_at[c].push_back(found);
        own_ahead_sn[c].push_back(!sn);
      end else begin
        own_sn[c] = !sn;
      end
    end

    // first minicell not wholly delivered, and the SN due once the cells overtaken are in
    while (own_next[c] < own_minicells[c].size() &&
           own_taken[c][own_next[c]] == own_minicells[c][own_next[c]].data.size())
      own_next[c]++;
    while (own_ahead_at[c].size() > 0 && own_ahead_at[c][0] < own_next[c]) begin
      void'(own_ahead_at[c].pop_front());
      own_sn[c] = own_ahead_sn[c].pop_front();
    end
  endfunction

  logic [15:0] own_beats[26];
  int own_beat = 0;
  int own_conn = 0;
  realtime own_soc = 0;

  always @(posedge clk_cell)
    if (own_watch && rst_cell_n && cell_out_valid && cell_out_ready) begin
      if (cell_out_soc) begin
        own_beat = 0;
        own_conn = int'(cell_out_conn);
        own_soc = $realtime;
      end
      if (own_beat < 26) own_beats[own_beat] = cell_out_data;
      own_beat++;
      if (own_beat == 26) own_cell_seen(own_conn, own_beats, own_soc);
    end

  task automatic run_cu_own_order();
    bit random_ready;
    string ready_policy;
    int padded;
    int right_after;
    int missing;

    // CONFIGURATION
    post_write(REG_TICK_DIV, 32'd0);
    post_write(REG_CU_TIMEOUT, 32'(sb.test_random.range(OWN_CU_MAX, OWN_CU_MIN)));
    for (int c = 0; c <= OWN_LOAD_LAST; c++) post_write(REG_ATM_HEADER + 16'(c), sb.test_random.word());
    u_ring.flush();
    for (int c = 0; c <= OWN_LOAD_LAST; c++) post_write(REG_PACK_CFG + 16'(c), 32'h8000_0000);
    post_write(REG_MATCH_CFG + 16'd0, 32'h8000_5000);
    u_ring.flush();

    // TRAFFIC
    random_ready = sb.test_random.range(1, 0);
    u_cell_out.ready_percent = 80;
    u_cell_out.mode = random_ready ? 1 : 0;
    if (random_ready) ready_policy = "random at 80 %";
    else ready_policy = "held at 1";
    own_watch = 1;
    own_feed_on = 1;
    fork
      feed_own_order();
    join_none
    while (!pkt_in_valid) @(negedge clk_pkt);
    @(negedge clk_cell);
    rate_window = 1;
    #(rate_window_ns("cu_own_order"));
    @(negedge clk_cell);
    rate_window = 0;
    own_feed_on = 0;

    // DRAIN
    wait_reverse_idle();
    wait_delivered(200000.0, "cu_own_order");
    own_watch = 0;

    // DELIVERY
    missing = 0;
    for (int c = 0; c < CONNS; c++) begin
      int count;
      int bytes;
      int first;
      count = 0;
      bytes = 0;
      first = -1;
      foreach (own_minicells[c][m])
        if (own_taken[c][m] != own_minicells[c][m].data.size()) begin
          count++;
          bytes += own_minicells[c][m].data.size() - own_taken[c][m];
          if (first < 0) first = m;
        end
      missing += count;
      if (count > 0)
        sb.fail($sformatf("cu_own_order: conn %0d: %0d of its %0d minicells (%0d bytes) not delivered, the first of them minicell %0d",
                          c, count, own_minicells[c].size(), bytes, first));
    end

    // SET-UPS
    // A padded cell right behind its connection's full cell waited for it on cell_out.
    padded = 0;
    right_after = 0;
    foreach (sb.cell_out_conn_log[i])
      if (sb.cell_out_conn_log[i] < OWN_TRIAL_CONNS) begin
        if (sb.cell_out_padded_log[i]) padded++;
        if (i > 0 && sb.cell_out_padded_log[i] && !sb.cell_out_padded_log[i - 1] &&
            sb.cell_out_conn_log[i - 1] == sb.cell_out_conn_log[i])
          right_after++;
      end
    $display("FIGURE cu_own_order cell_out_ready %s, packets %0d, CU_TIMEOUT writes %0d, cells %0d",
             ready_policy, own_packets, own_cu_writes,
             sb.cell_out_conn_log.size());
    $display("FIGURE cu_own_order trials %0d, padded cells %0d, padded cells right after their own full cell %0d, order errors %0d",
             own_packets, padded, right_after, own_order_errors);
    $display("FIGURE cu_own_order clk_cell cycles %0d, pkt_in held back %0d, pkt_in without valid %0d clk_pkt cycles, minicells not delivered %0d",
             window_cycles, held_cycles, pkt_idle_cycles, missing);
    if (held_cycles == 0) sb.fail("cu_own_order: pkt_in was never held back, so the pending list never filled");
    if (pkt_idle_cycles != 0)
      sb.fail($sformatf("cu_own_order: pkt_in_valid low in %0d clk_pkt cycles of the traffic", pkt_idle_cycles));
    if (right_after == 0) sb.fail("cu_own_order: no padded cell left right after its own full cell");
  endtask
