// Bundle multiplexer that appends minicell entries to per-bundle packets in the page pool.
module bundle_mux #(
  parameter int BUNDLES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tick,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,         // common unit port, no clock gate here
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               mc_valid,
  output logic               mc_ready,
  input  logic [31:0]        mc_data,
  input  logic               mc_first,
  input  logic               mc_last,
  input  logic [5:0]         mc_len,
  input  logic [5:0]         mc_conn,
  input  logic [5:0]         mc_bundle,

  output logic               pool_p0_en,
  output logic               pool_p0_we,
  output logic [3:0]         pool_p0_wmask,
  output logic [10:0]        pool_p0_addr,
  output logic [31:0]        pool_p0_wdata,

  output logic [BUNDLES-1:0] closed_mask,
  input  logic               pop_valid,
  input  logic [5:0]         pop_bundle,
  output logic               pop_resp_valid,
  output logic [6:0]         pop_page,
  output logic [9:0]         pop_bytes,
  input  logic [6:0]         next_query_page,
  output logic [6:0]         next_page,
  input  logic               free_valid,
  input  logic [6:0]         free_page,
  output logic [BUNDLES-1:0] bundle_enabled,
  output logic [BUNDLES-1:0] bundle_enable_pulse,

  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [11:0]        cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cfg_wdata,       // registers use bits 31 and 15:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata
);

  localparam int         BW            = (BUNDLES > 1) ? $clog2(BUNDLES) : 1;
  localparam int         PAYLOAD_LIMIT = 512;
  localparam logic [7:0] RESERVE       = 8'(BUNDLES + 8);
  localparam logic [2:0] POOL_HOLDOFF  = 3'd6;     // argmax latency plus the request stage

  localparam logic [1:0] REASON_DISABLE = 2'd0;
  localparam logic [1:0] REASON_SIZE    = 2'd1;
  localparam logic [1:0] REASON_POOL    = 2'd2;
  localparam logic [1:0] REASON_TIMER   = 2'd3;

  // PER-BUNDLE STATE
  logic [9:0]  bundle_bytes [BUNDLES];
  logic [3:0]  bundle_pages [BUNDLES];
  logic [6:0]  bundle_first_page [BUNDLES];
  logic [6:0]  bundle_last_page [BUNDLES];
  logic [16:0] bundle_deadline [BUNDLES];
  logic [BUNDLES-1:0] bundle_enable;
  logic [BUNDLES-1:0] bundle_stale;            // disabled since the open packet started

  // INPUT BUFFER
  logic [31:0] buffer_data [2];
  logic        buffer_first [2];
  logic        buffer_last [2];
  logic [5:0]  buffer_len [2];
  logic [5:0]  buffer_conn [2];
  logic [5:0]  buffer_bundle [2];
  logic [1:0]  buffer_count;
  logic        buffer_load_head;
  logic        buffer_load_second;
  logic        buffer_shift;
  logic        buffer_push;

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_first;
  logic        head_last;
  logic [5:0]  head_len;
  logic [5:0]  head_conn;
  logic [5:0]  head_bundle;
  logic        head_in_range;
  logic [BW-1:0] head_slot;
  logic        head_forward;
  logic        head_closing;
  logic        stage_closing;

  // DECISION STAGE
  logic        stage_valid;
  logic [31:0] stage_data;
  logic        stage_first;
  logic        stage_last;
  logic [5:0]  stage_len;
  logic [5:0]  stage_conn;
  logic [5:0]  stage_bundle;
  logic [9:0]  stage_bytes;
  logic [6:0]  stage_last_page;
  logic        stage_enabled;
  logic        stage_stale;
  logic        stage_decided;
  logic        stage_drop;
  logic        stage_close_first;
  logic        stage_close_size;
  logic        stage_need;
  logic        stage_load;
  logic        stage_take;
  logic        drop_active;

  logic [10:0] stage_total;
  logic [6:0]  stage_page_end;
  logic [9:0]  stage_end;                     // bundle bytes once the staged entry is in

  // ONE-CYCLE DECISION
  logic        recent_valid;
  logic [5:0]  recent_bundle;
  logic [9:0]  recent_end;
  logic        head_enabled;
  logic        fast_valid;
  logic        fast_stale;
  logic        fast_need;
  logic [9:0]  fast_end;
  logic        forward_room;
  logic        forward_need;
  logic [9:0]  forward_end;
  logic        recent_room;
  logic        recent_need;
  logic [9:0]  recent_next;

  // APPEND
  logic        header_ready;
  logic        append_commit;
  logic        page_wait;
  logic        data_write;
  logic [9:0]  append_pos;
  logic [1:0]  append_lane;
  logic        append_new_packet;
  logic        append_new_page_first;
  logic [6:0]  append_start_page;
  logic [9:0]  append_new_bytes;
  logic [3:0]  append_new_pages;
  logic [5:0]  append_span;
  logic [3:0]  append_last_index;
  logic [1:0]  append_end_lanes;
  logic [3:0]  append_end_mask;
  logic [6:0]  alloc_page;
  logic        alloc_ready;
  logic [7:0]  free_count;

  // WRITER
  logic        write_active;
  logic        flush_pending;
  logic [5:0]  write_bundle;
  logic [1:0]  write_lane;
  logic [3:0]  write_last_index;
  logic [3:0]  write_end_mask;
  logic [31:0] write_prev;
  logic [3:0]  write_count;
  logic [3:0]  write_word;
  logic [6:0]  write_page;
  logic [6:0]  write_next_page;
  logic [5:0]  pool_bundle;

  logic        write_now;
  logic        flush_merge;
  logic        merge_now;
  logic [31:0] commit_data;
  logic [3:0]  commit_mask;
  logic [31:8] writer_cur;                    // bits 7:0 always go to the next pool word
  logic [31:0] writer_data;
  logic [3:0]  writer_mask;
  logic [31:0] write_data;
  logic [3:0]  write_mask;

  // CLOSE PORT
  logic        close_request_valid;
  logic [5:0]  close_request_bundle;
  logic [1:0]  close_request_reason;
  logic        close_ready;
  logic        close_locked;
  logic        close_accept;
  logic [BW-1:0] close_slot;
  logic        closing_valid;                 // an accepted close takes effect
  logic [5:0]  closing_bundle;
  logic [1:0]  closing_reason;
  logic [9:0]  closing_bytes;
  logic [6:0]  closing_page;
  logic [3:0]  closing_pages;
  logic [7:0]  queued_pages;
  logic [2:0]  pool_holdoff;

  logic        append_wants;
  logic        pool_wants;
  logic        scan_wants;
  logic        scan_hold;                     // the scanner waits for the request register
  logic        pool_pressure;
  logic [3:0]  pool_max_pages;
  logic [5:0]  pool_max_index;
  logic [BUNDLES*4-1:0] pages_flat;
  logic [BUNDLES-1:0]   bundle_open;

  // SCANNER
  logic [5:0]  scan_index;
  logic [BW-1:0] scan_slot;
  logic        scan1_valid;
  logic [5:0]  scan1_bundle;
  logic        scan1_open;
  logic        scan1_full;
  logic        scan1_disable;
  logic [16:0] scan1_deadline;
  logic        scan2_valid;
  logic [5:0]  scan2_bundle;
  logic        scan2_open;
  logic        scan2_full;
  logic        scan2_disable;
  logic        scan2_expired;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_elapsed;                  // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */

  // TIMER
  logic [16:0] tick_count;
  logic [16:0] deadline_next;
  logic [15:0] timeout;

  // COUNTERS
  logic [15:0] count_close_size;
  logic [15:0] count_close_timer;
  logic [15:0] count_close_pool;
  logic [15:0] count_mc_dropped;
  logic [15:0] count_page_waits;
  logic [7:0]  min_free_pages;

  // CONFIG
  logic        cfg_bundle_write;
  logic [7:0]  cfg_bundle;

  // INPUT BUFFER
  // Two entries keep mc_ready a register decode while the decision stage holds a header. The
  // head always sits in entry 0, so the state read is indexed straight from a flop.
  assign mc_ready    = (buffer_count != 2'd2);
  assign buffer_push = mc_valid && mc_ready;
  assign head_valid  = (buffer_count != 2'd0);
  assign head_data   = buffer_data[0];
  assign head_first  = buffer_first[0];
  assign head_last   = buffer_last[0];
  assign head_len    = buffer_len[0];
  assign head_conn   = buffer_conn[0];
  assign head_bundle = buffer_bundle[0];

  always_comb begin
    buffer_load_head   = 1'b0;
    buffer_load_second = 1'b0;
    buffer_shift       = 1'b0;
    case (buffer_count)
      2'd0: buffer_load_head = buffer_push;
      2'd1: begin
        buffer_load_head   = buffer_push && stage_load;
        buffer_load_second = buffer_push && !stage_load;
      end
      default: buffer_shift = stage_load;
    endcase
  end

  always_ff @(posedge clk) begin
    if (buffer_load_head) begin
      buffer_data[0]   <= mc_data;
      buffer_first[0]  <= mc_first;
      buffer_last[0]   <= mc_last;
      buffer_len[0]    <= mc_len;
      buffer_conn[0]   <= mc_conn;
      buffer_bundle[0] <= mc_bundle;
    end else if (buffer_shift) begin
      buffer_data[0]   <= buffer_data[1];
      buffer_first[0]  <= buffer_first[1];
      buffer_last[0]   <= buffer_last[1];
      buffer_len[0]    <= buffer_len[1];
      buffer_conn[0]   <= buffer_conn[1];
      buffer_bundle[0] <= buffer_bundle[1];
    end
    if (buffer_load_second) begin
      buffer_data[1]   <= mc_data;
      buffer_first[1]  <= mc_first;
      buffer_last[1]   <= mc_last;
      buffer_len[1]    <= mc_len;
      buffer_conn[1]   <= mc_conn;
      buffer_bundle[1] <= mc_bundle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else if (buffer_push && !stage_load) begin
      buffer_count <= buffer_count + 2'd1;
    end else if (!buffer_push && stage_load) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  // STATE READ FOR THE NEXT HEADER
  // A header entering the decision stage in the cycle in which the previous header of its bundle
  // commits, or its bundle closes, takes the new values, because the registers change only at
  // the edge. A header already in the stage is updated by a close of its bundle.
  assign head_in_range = (head_bundle < 6'(BUNDLES));
  assign head_slot     = head_in_range ? head_bundle[BW-1:0] : '0;
  assign head_forward  = append_commit && (head_bundle == stage_bundle);
  assign head_closing  = closing_valid && (head_bundle == closing_bundle);
  assign stage_closing = closing_valid && stage_valid && stage_first
                      && (stage_bundle == closing_bundle);
  assign stage_load    = head_valid && (!stage_valid || stage_take);
  assign head_enabled  = head_in_range && bundle_enable[head_slot];

  // ONE-CYCLE DECISION
  // A header of the bundle appended last finds its byte count in a flop rather than behind the
  // bundle multiplexer, so it is decided on entry and can commit in the next cycle. This path is
  // taken only while no entry can pass 512 bytes, so a size close is always decided in the
  // two-cycle path.
  assign forward_room = (stage_end <= 10'(PAYLOAD_LIMIT - 49));
  assign forward_need = (stage_end[5:0] == 6'd0)
                     || (({1'b0, stage_end[5:0]} + 7'(head_len) + 7'd1) > 7'd64);
  assign forward_end  = stage_end + 10'(head_len) + 10'd1;
  assign recent_room  = (recent_end <= 10'(PAYLOAD_LIMIT - 49));
  assign recent_need  = (recent_end[5:0] == 6'd0)
                     || (({1'b0, recent_end[5:0]} + 7'(head_len) + 7'd1) > 7'd64);
  assign recent_next  = recent_end + 10'(head_len) + 10'd1;

  // select by the late append commit
  assign fast_stale = bundle_stale[head_slot] && !(head_forward && append_new_packet);
  assign fast_need  = head_forward ? forward_need : recent_need;
  assign fast_end   = head_forward ? forward_end : recent_next;
  assign fast_valid = head_first && !head_closing
                   && (head_forward ? forward_room
                                    : (recent_valid && (head_bundle == recent_bundle)
                                       && recent_room));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid  <= 1'b0;
      recent_bundle <= 6'd0;
      recent_end    <= 10'd0;
    end else if (append_commit) begin
      recent_valid  <= 1'b1;
      recent_bundle <= stage_bundle;
      recent_end    <= stage_end;
    end else if (closing_valid && (closing_bundle == recent_bundle)) begin
      recent_valid <= 1'b0;
    end
  end

  // DECISION STAGE
  // A header spends one cycle here to register the size check and the page need, unless it
  // was decided on entry, then waits for its close, a free page or the writer.
  assign stage_total    = 11'(stage_bytes) + 11'(stage_len) + 11'd1;
  assign stage_page_end = {1'b0, stage_bytes[5:0]} + 7'(stage_len) + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid       <= 1'b0;
      stage_data        <= 32'd0;
      stage_first       <= 1'b0;
      stage_last        <= 1'b0;
      stage_len         <= 6'd0;
      stage_conn        <= 6'd0;
      stage_bundle      <= 6'd0;
      stage_bytes       <= 10'd0;
      stage_last_page   <= 7'd0;
      stage_enabled     <= 1'b0;
      stage_stale       <= 1'b0;
      stage_decided     <= 1'b0;
      stage_drop        <= 1'b0;
      stage_close_first <= 1'b0;
      stage_close_size  <= 1'b0;
      stage_need        <= 1'b0;
      stage_end         <= 10'd0;
    end else begin
      if (stage_load) begin
        stage_valid     <= 1'b1;
        stage_data      <= head_data;
        stage_first     <= head_first;
        stage_last      <= head_last;
        stage_len       <= head_len;
        stage_conn      <= head_conn;
        stage_bundle    <= head_bundle;
        stage_enabled   <= head_enabled;
        stage_decided   <= fast_valid;
        if (fast_valid) begin
          stage_drop        <= !head_enabled;
          stage_close_first <= fast_stale;
          stage_close_size  <= 1'b0;
          stage_need        <= fast_need;
          stage_end         <= fast_end;
        end
        if (head_closing) begin
          stage_bytes     <= 10'd0;
          stage_last_page <= bundle_last_page[head_slot];
          stage_stale     <= 1'b0;
        end else if (head_forward) begin
          stage_bytes     <= append_new_bytes;
          stage_last_page <= stage_need ? alloc_page : stage_last_page;
          stage_stale     <= !append_new_packet && bundle_stale[head_slot];
        end else begin
          stage_bytes     <= bundle_bytes[head_slot];
          stage_last_page <= bundle_last_page[head_slot];
          stage_stale     <= bundle_stale[head_slot];
        end
      end else if (stage_take) begin
        stage_valid <= 1'b0;
      end else if (stage_closing) begin
        stage_bytes <= 10'd0;
        stage_stale <= 1'b0;
        stage_end   <= 10'(stage_len) + 10'd1;
        if (stage_decided) begin
          stage_close_first <= 1'b0;
          stage_need        <= 1'b1;
        end
      end else if (stage_valid && stage_first && !stage_decided) begin
        stage_decided     <= 1'b1;
        stage_drop        <= !stage_enabled;
        stage_close_first <= (stage_bytes != 10'd0)
                          && (stage_stale || stage_total > 11'(PAYLOAD_LIMIT));
        stage_close_size  <= stage_total > 11'(PAYLOAD_LIMIT);
        stage_need        <= (stage_bytes[5:0] == 6'd0) || (stage_page_end > 7'd64);
        stage_end         <= append_new_bytes;
      end
    end
  end

  assign header_ready  = stage_valid && stage_first && stage_decided && !stage_drop
                      && !stage_close_first && !stage_closing;
  assign page_wait     = header_ready && stage_need && !alloc_ready;
  assign append_commit = header_ready && !page_wait && (!flush_pending || flush_merge);
  assign data_write    = stage_valid && !stage_first && !drop_active && !flush_pending;

  always_comb begin
    if (stage_first) begin
      stage_take = stage_decided && (stage_drop || append_commit);
    end else begin
      stage_take = drop_active || !flush_pending;
    end
  end

  // dropped minicell words, not written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_active <= 1'b0;
    end else if (stage_valid && stage_take) begin
      if (stage_first) begin
        drop_active <= stage_drop && !stage_last;
      end else if (stage_last) begin
        drop_active <= 1'b0;
      end
    end
  end

  // APPEND VALUES
  assign append_pos            = stage_bytes;
  assign append_lane           = append_pos[1:0];
  assign append_new_packet     = (append_pos == 10'd0);
  assign append_new_page_first = (append_pos[5:0] == 6'd0);
  assign append_start_page     = append_new_page_first ? alloc_page : stage_last_page;
  assign append_new_bytes      = append_pos + 10'(stage_len) + 10'd1;
  assign append_new_pages      = append_new_bytes[9:6] + 4'(append_new_bytes[5:0] != 6'd0);
  assign append_span           = 6'(append_lane) + stage_len;
  assign append_last_index     = append_span[5:2];
  assign append_end_lanes      = append_span[1:0] + 2'd1;

  always_comb begin
    case (append_end_lanes)
      2'd1:    append_end_mask = 4'b1000;
      2'd2:    append_end_mask = 4'b1100;
      2'd3:    append_end_mask = 4'b1110;
      default: append_end_mask = 4'b1111;
    endcase
  end

  // PAGE LINKS AND FREE LIST
  bundle_free_list u_free_list (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc_ready (alloc_ready),
    .alloc_valid (append_commit && stage_need),
    .alloc_link  (!append_new_packet),
    .link_from   (stage_last_page),
    .alloc_page  (alloc_page),
    .free_valid  (free_valid),
    .free_page   (free_page),
    .query_page  (next_query_page),
    .query_next  (next_page),
    .free_count  (free_count)
  );

  // POOL WRITE
  // Pool word k of an entry takes the last bytes of minicell word k - 1 and the first bytes of
  // word k, rotated by the entry's start lane plus one for the connection byte, which stands in
  // for word -1. A flush cycle writes the bytes left over after the last minicell word, unless
  // the next entry of the same bundle starts in that word and carries them in its first write.
  assign flush_merge = flush_pending && (stage_bundle == write_bundle) && (append_lane != 2'd0);
  assign merge_now   = append_commit && flush_pending;
  assign write_now   = append_commit || data_write || flush_pending;
  assign writer_cur  = flush_pending ? 24'd0 : stage_data[31:8];

  always_comb begin
    case (append_lane)
      2'd0:    commit_data = {8'(stage_conn), stage_data[31:8]};
      2'd1:    commit_data = {8'd0, 8'(stage_conn), stage_data[31:16]};
      2'd2:    commit_data = {16'd0, 8'(stage_conn), stage_data[31:24]};
      default: commit_data = {24'd0, 8'(stage_conn)};
    endcase
    case (append_lane)
      2'd1:    commit_mask = 4'b0111;
      2'd2:    commit_mask = 4'b0011;
      2'd3:    commit_mask = 4'b0001;
      default: commit_mask = 4'b1111;
    endcase
    if (append_last_index == 4'd0) begin
      commit_mask = commit_mask & append_end_mask;
    end
  end

  always_comb begin
    case (write_lane)
      2'd0:    writer_data = {write_prev[7:0], writer_cur[31:8]};
      2'd1:    writer_data = {write_prev[15:0], writer_cur[31:16]};
      2'd2:    writer_data = {write_prev[23:0], writer_cur[31:24]};
      default: writer_data = write_prev;
    endcase
    writer_mask = (write_count == write_last_index) ? write_end_mask : 4'b1111;
  end

  always_comb begin
    write_data = writer_data;
    write_mask = writer_mask;
    if (append_commit) begin
      write_mask = commit_mask | (merge_now ? writer_mask : 4'b0000);
      for (int lane = 0; lane < 4; lane++) begin
        if (!(merge_now && writer_mask[3 - lane])) begin
          write_data[31 - 8 * lane -: 8] = commit_data[31 - 8 * lane -: 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_p0_en    <= 1'b0;
      pool_p0_we    <= 1'b0;
      pool_p0_wmask <= 4'd0;
      pool_p0_addr  <= 11'd0;
      pool_p0_wdata <= 32'd0;
      pool_bundle   <= 6'd0;
    end else begin
      pool_p0_en <= write_now;
      pool_p0_we <= write_now;
      if (write_now) begin
        pool_p0_wmask <= write_mask;
        pool_p0_addr  <= append_commit ? {append_start_page, append_pos[5:2]}
                                       : {write_page, write_word};
        pool_p0_wdata <= write_data;
        pool_bundle   <= append_commit ? stage_bundle : write_bundle;
      end
    end
  end

  // WRITER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active     <= 1'b0;
      flush_pending    <= 1'b0;
      write_bundle     <= 6'd0;
      write_lane       <= 2'd0;
      write_last_index <= 4'd0;
      write_end_mask   <= 4'd0;
      write_prev       <= 32'd0;
      write_count      <= 4'd0;
      write_word       <= 4'd0;
      write_page       <= 7'd0;
      write_next_page  <= 7'd0;
    end else if (append_commit) begin
      write_active     <= !stage_last || (append_last_index != 4'd0);
      flush_pending    <= stage_last && (append_last_index != 4'd0);
      write_bundle     <= stage_bundle;
      write_lane       <= append_lane;
      write_last_index <= append_last_index;
      write_end_mask   <= append_end_mask;
      write_prev       <= stage_data;
      write_count      <= 4'd1;
      write_word       <= append_pos[5:2] + 4'd1;
      write_page       <= (append_pos[5:2] == 4'd15) ? alloc_page : append_start_page;
      write_next_page  <= alloc_page;
    end else if (flush_pending) begin
      flush_pending <= 1'b0;
      write_active  <= 1'b0;
    end else if (data_write) begin
      write_prev  <= stage_data;
      write_count <= write_count + 4'd1;
      write_word  <= write_word + 4'd1;
      if (write_word == 4'd15) begin
        write_page <= write_next_page;
      end
      if (stage_last) begin
        flush_pending <= (write_count != write_last_index);
        write_active  <= (write_count != write_last_index);
      end
    end
  end

  // CLOSE PORT
  // One request register takes the most urgent close, in this order: the waiting header's own
  // size close, pool pressure, the scanner. It loads only when empty, so a close commits at most
  // every other cycle. A header waiting in the decision stage does not block a close.
  assign close_slot   = close_request_bundle[BW-1:0];

  // no close inside an entry being written
  assign close_locked = (append_commit && stage_bundle == close_request_bundle)
                     || (write_active && write_bundle == close_request_bundle)
                     || (pool_p0_en && pool_bundle == close_request_bundle);
  assign close_accept = close_request_valid && bundle_open[close_slot] && close_ready
                     && !close_locked;

  // A close takes effect from registered values one cycle after it is accepted. In that cycle the
  // bundle's header cannot commit and the scanner drops what it read of the bundle, and
  // close_ready still holds because it falls only after a close is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_valid  <= 1'b0;
      closing_bundle <= 6'd0;
      closing_reason <= REASON_DISABLE;
      closing_bytes  <= 10'd0;
      closing_page   <= 7'd0;
    end else begin
      closing_valid <= close_accept;
      if (close_accept) begin
        closing_bundle <= close_request_bundle;
        closing_reason <= close_request_reason;
        closing_bytes  <= bundle_bytes[close_slot];
        closing_page   <= bundle_first_page[close_slot];
      end
    end
  end

  assign closing_pages = closing_bytes[9:6] + 4'(closing_bytes[5:0] != 6'd0);

  assign pool_pressure = (free_count < RESERVE) && (queued_pages < 8'd8);
  assign append_wants  = stage_valid && stage_first && stage_decided && !stage_drop
                      && stage_close_first;
  assign pool_wants    = pool_pressure && (pool_max_pages != 4'd0) && (pool_holdoff == 3'd0);
  assign scan_wants    = scan2_valid && scan2_open && (scan2_full || scan2_expired || scan2_disable)
                      && !(closing_valid && closing_bundle == scan2_bundle);
  assign scan_hold     = scan_wants && (close_request_valid || append_wants || pool_wants);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_request_valid  <= 1'b0;
      close_request_bundle <= 6'd0;
      close_request_reason <= REASON_DISABLE;
    end else if (close_request_valid) begin
      close_request_valid  <= 1'b0;
    end else if (append_wants) begin
      close_request_valid  <= 1'b1;
      close_request_bundle <= stage_bundle;
      close_request_reason <= stage_close_size ? REASON_SIZE : REASON_DISABLE;
    end else if (pool_wants) begin
      close_request_valid  <= 1'b1;
      close_request_bundle <= pool_max_index;
      if (scan_wants && scan2_bundle == pool_max_index && scan2_full) begin
        close_request_reason <= REASON_SIZE;
      end else begin
        close_request_reason <= REASON_POOL;
      end
    end else if (scan_wants) begin
      close_request_valid  <= 1'b1;
      close_request_bundle <= scan2_bundle;
      if (scan2_full) begin
        close_request_reason <= REASON_SIZE;
      end else if (scan2_expired) begin
        close_request_reason <= REASON_TIMER;
      end else begin
        close_request_reason <= REASON_DISABLE;
      end
    end
  end

  bundle_closed_queue #(
    .BUNDLES (BUNDLES)
  ) u_closed_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .close_ready    (close_ready),
    .close_valid    (closing_valid),
    .close_bundle   (closing_bundle),
    .close_page     (closing_page),
    .close_bytes    (closing_bytes),
    .closed_mask    (closed_mask),
    .pop_valid      (pop_valid),
    .pop_bundle     (pop_bundle),
    .pop_resp_valid (pop_resp_valid),
    .pop_page       (pop_page),
    .pop_bytes      (pop_bytes)
  );

  // closed pages not yet freed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_pages <= 8'd0;
      pool_holdoff <= 3'd0;
    end else begin
      queued_pages <= queued_pages + (closing_valid ? 8'(closing_pages) : 8'd0)
                    - 8'(free_valid);
      if (closing_valid) begin
        pool_holdoff <= POOL_HOLDOFF;
      end else if (pool_holdoff != 3'd0) begin
        pool_holdoff <= pool_holdoff - 3'd1;
      end
    end
  end

  // POOL PRESSURE PICK
  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_pages
    assign pages_flat[bundle*4 +: 4] = bundle_pages[bundle];
    assign bundle_open[bundle]       = (bundle_pages[bundle] != 4'd0);
  end

  bundle_argmax #(
    .WIDTH      (BUNDLES),
    .VALUE_BITS (4)
  ) u_argmax (
    .clk       (clk),
    .rst_n     (rst_n),
    .values    (pages_flat),
    .max_value (pool_max_pages),
    .max_index (pool_max_index)
  );

  // TIMER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count    <= 17'd0;
      deadline_next <= 17'd1000;
    end else begin
      tick_count    <= tick_count + 17'(tick);
      deadline_next <= tick_count + 17'(timeout) + 17'(tick);
    end
  end

  // DEADLINE SCAN
  // The scanner stops while its close waits for the request register, so that neighbouring
  // bundles that both expire are each served. Deadlines and the tick count carry one bit more
  // than BUNDLE_TIMEOUT, so the sign of their difference tells a passed deadline from a running
  // one.
  assign scan_elapsed = tick_count - scan1_deadline;
  assign scan_slot    = scan_index[BW-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index     <= 6'd0;
      scan1_valid    <= 1'b0;
      scan1_bundle   <= 6'd0;
      scan1_open     <= 1'b0;
      scan1_full     <= 1'b0;
      scan1_disable  <= 1'b0;
      scan1_deadline <= 17'd0;
      scan2_valid    <= 1'b0;
      scan2_bundle   <= 6'd0;
      scan2_open     <= 1'b0;
      scan2_full     <= 1'b0;
      scan2_disable  <= 1'b0;
      scan2_expired  <= 1'b0;
    end else if (scan_hold) begin
      if (closing_valid && closing_bundle == scan2_bundle) begin
        scan2_valid <= 1'b0;
      end
    end else begin
      scan_index     <= (scan_index == 6'(BUNDLES - 1)) ? 6'd0 : scan_index + 6'd1;
      scan1_valid    <= !(closing_valid && closing_bundle == scan_index);
      scan1_bundle   <= scan_index;
      scan1_open     <= bundle_open[scan_slot];
      scan1_full     <= bundle_bytes[scan_slot][9];   // bit 9 is set only at 512 bytes
      scan1_disable  <= !bundle_enable[scan_slot] || bundle_stale[scan_slot];
      scan1_deadline <= bundle_deadline[scan_slot];
      scan2_valid    <= scan1_valid && !(closing_valid && closing_bundle == scan1_bundle);
      scan2_bundle   <= scan1_bundle;
      scan2_open     <= scan1_open;
      scan2_full     <= scan1_full;
      scan2_disable  <= scan1_disable;
      scan2_expired  <= !scan_elapsed[16];
    end
  end

  // BUNDLE REGISTERS
  assign cfg_bundle       = cfg_addr[7:0];
  assign cfg_bundle_write = cfg_valid && cfg_write && (cfg_addr[11:8] == 4'h2)
                         && (cfg_bundle < 8'(BUNDLES));

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_bundle
    logic append_here;
    logic close_here;
    logic config_here;

    assign append_here = append_commit && (stage_bundle == 6'(bundle));
    assign close_here  = closing_valid && (closing_bundle == 6'(bundle));
    assign config_here = cfg_bundle_write && (cfg_bundle == 8'(bundle));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bundle_bytes[bundle]      <= 10'd0;
        bundle_pages[bundle]      <= 4'd0;
        bundle_first_page[bundle] <= 7'd0;
        bundle_last_page[bundle]  <= 7'd0;
        bundle_deadline[bundle]   <= 17'd0;
      end else begin
        if (append_here) begin
          bundle_bytes[bundle] <= append_new_bytes;
          bundle_pages[bundle] <= append_new_pages;
        end else if (close_here) begin
          bundle_bytes[bundle] <= 10'd0;
          bundle_pages[bundle] <= 4'd0;
        end
        if (append_here && append_new_packet) begin
          bundle_first_page[bundle] <= alloc_page;
          bundle_deadline[bundle]   <= deadline_next;
        end
        if (append_here && stage_need) begin
          bundle_last_page[bundle] <= alloc_page;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bundle_enable[bundle]       <= 1'b0;
        bundle_stale[bundle]        <= 1'b0;
        bundle_enable_pulse[bundle] <= 1'b0;
      end else begin
        bundle_enable_pulse[bundle] <= config_here && cfg_wdata[31];
        if (config_here) begin
          bundle_enable[bundle] <= cfg_wdata[31];
        end
        if (config_here && !cfg_wdata[31] && bundle_enable[bundle]) begin
          bundle_stale[bundle] <= 1'b1;
        end else if (close_here || (append_here && append_new_packet)) begin
          bundle_stale[bundle] <= 1'b0;
        end
      end
    end
  end

  assign bundle_enabled = bundle_enable;

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_close_size  <= 16'd0;
      count_close_timer <= 16'd0;
      count_close_pool  <= 16'd0;
      count_mc_dropped  <= 16'd0;
      count_page_waits  <= 16'd0;
      min_free_pages    <= 8'd128;
    end else begin
      if (closing_valid && closing_reason == REASON_SIZE && count_close_size != 16'hFFFF) begin
        count_close_size <= count_close_size + 16'd1;
      end
      if (closing_valid && closing_reason == REASON_TIMER && count_close_timer != 16'hFFFF) begin
        count_close_timer <= count_close_timer + 16'd1;
      end
      if (closing_valid && closing_reason == REASON_POOL && count_close_pool != 16'hFFFF) begin
        count_close_pool <= count_close_pool + 16'd1;
      end
      if (stage_valid && stage_first && stage_take && stage_drop
          && count_mc_dropped != 16'hFFFF) begin
        count_mc_dropped <= count_mc_dropped + 16'd1;
      end
      if (page_wait && count_page_waits != 16'hFFFF) begin
        count_page_waits <= count_page_waits + 16'd1;
      end
      if (free_count < min_free_pages) begin
        min_free_pages <= free_count;
      end
    end
  end

  // CONFIG ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout   <= 16'd1000;
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= cfg_valid;
      cfg_rdata <= 32'd0;
      if (cfg_valid && cfg_write && cfg_addr == 12'h000) begin
        timeout <= cfg_wdata[15:0];
      end
      if (cfg_valid && !cfg_write) begin
        case (cfg_addr)
          12'h000: cfg_rdata <= {16'd0, timeout};
          12'h100: cfg_rdata <= {16'd0, count_close_size};
          12'h101: cfg_rdata <= {16'd0, count_close_timer};
          12'h102: cfg_rdata <= {16'd0, count_close_pool};
          12'h103: cfg_rdata <= {16'd0, count_mc_dropped};
          12'h104: cfg_rdata <= {24'd0, free_count};
          12'h105: cfg_rdata <= {24'd0, min_free_pages};
          12'h106: cfg_rdata <= {16'd0, count_page_waits};
          default: begin
            if (cfg_addr[11:8] == 4'h2 && cfg_bundle < 8'(BUNDLES)) begin
              cfg_rdata <= {bundle_enable[cfg_bundle[BW-1:0]], 31'd0};
            end
          end
        endcase
      end
    end
  end

endmodule
