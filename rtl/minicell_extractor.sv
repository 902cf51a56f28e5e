// Minicell extractor, an AAL2 CPS parser with per-connection state in the partial-minicell store.
module minicell_extractor (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        tick,           // no timers in this unit
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  // cell ingress FIFO, read side
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [31:0] fifo_data,
  input  logic        fifo_first,
  input  logic [5:0]  fifo_conn,
  input  logic        fifo_xrst,
  // partial-minicell store
  output logic        pms_p0_en,
  output logic        pms_p0_we,
  output logic [3:0]  pms_p0_wmask,
  output logic [9:0]  pms_p0_addr,
  output logic [31:0] pms_p0_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pms_p0_rdata,   // port 0 only writes
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        pms_p1_en,
  output logic [9:0]  pms_p1_addr,
  input  logic [31:0] pms_p1_rdata,
  // minicell stream to the bundle multiplexer
  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [31:0] mc_data,
  output logic        mc_first,
  output logic        mc_last,
  output logic [5:0]  mc_len,
  output logic [5:0]  mc_conn,
  output logic [5:0]  mc_bundle,
  // configuration
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [1:0] SOURCE_STORE = 2'd0;
  localparam logic [1:0] SOURCE_LIVE  = 2'd1;
  localparam logic [1:0] SOURCE_SAVE  = 2'd2;

  logic        stall;
  logic        advance;
  logic        take;
  logic        kill_valid;
  logic [5:0]  kill_conn;

  // DELAY STAGES
  // The FIFO's output register is the first stage, where a header reads its state word
  // on port 1. The header is looked up in the delay stage, and its first payload word
  // meets the registered state word in the start stage, so it enters the parser three
  // cycles after the header left the FIFO.
  logic        stage_clk;
  logic        d_valid;
  logic        d_header;
  logic        d_new;               // first cycle of a header in the delay stage
  logic [3:0]  d_index;
  logic [5:0]  d_conn;
  logic [31:0] d_data;
  logic [3:0]  words_left;
  logic        header_new;
  logic        front_enabled;
  logic        s_valid;
  logic        s_header;
  logic [3:0]  s_index;
  logic [31:0] s_data;
  logic        s_load;
  logic        s_first;

  assign advance = ~stall;
  assign fifo_ready = advance & ~fifo_xrst;
  assign take = fifo_valid & fifo_ready;

  // pipeline registers load together on advance
  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // After a reset no words are expected, so words are dropped until a cell start.
  // Payload words of a disabled cell stop at the delay stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_new <= 1'b0;
      words_left <= 4'd0;
      s_valid <= 1'b0;
    end else if (fifo_xrst) begin
      d_valid <= 1'b0;
      d_new <= 1'b0;
      words_left <= 4'd0;
      s_valid <= 1'b0;
    end else begin
      d_new <= 1'b0;
      if (advance) begin
        d_valid <= take & (fifo_first | (words_left != 4'd0));
        d_new <= take & fifo_first;
        s_valid <= d_valid & (d_header | front_enabled);
        if (take & fifo_first) begin
          words_left <= 4'd12;
        end else if (take & (words_left != 4'd0)) begin
          words_left <= words_left - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_header <= 1'b0;
      d_index <= 4'd0;
      d_conn <= 6'd0;
      d_data <= 32'd0;
      s_header <= 1'b0;
      s_index <= 4'd0;
      s_data <= 32'd0;
    end else begin
      d_header <= fifo_first;
      d_index <= fifo_first ? 4'd0 : 4'd13 - words_left;
      d_conn <= fifo_conn;
      d_data <= fifo_data;
      s_header <= d_header;
      s_index <= d_index;
      s_data <= d_data;
    end
  end

  assign header_new = d_valid & d_header & d_new;
  assign s_load = s_valid & ~s_header;
  assign s_first = s_index == 4'd1;

  // HEADER LOOKUP
  // A header whose connection is being saved takes the save back one cycle later,
  // which is before its state word arrives from the store.
  logic        lookup_enable;
  logic [5:0]  lookup_bundle;
  logic        valid_bit;
  logic        save_active;
  logic [5:0]  save_conn;
  logic [31:0] save_state;
  logic        last_valid;
  logic [5:0]  last_conn;
  logic        from_live;
  logic        reclaim_next;
  logic        reclaim_wanted;
  logic        reclaim;
  logic        pend_killed;
  logic        pend_valid;
  logic [1:0]  pend_source;
  logic [5:0]  pend_conn;
  logic [5:0]  pend_bundle;
  logic [31:0] pend_state;
  logic        state_arriving;

  assign from_live = last_valid & (d_conn == last_conn);
  assign reclaim_next = header_new & lookup_enable & ~from_live & save_active
                      & (save_conn == d_conn);
  assign reclaim = reclaim_wanted & save_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_conn <= 6'd0;
      front_enabled <= 1'b0;
      reclaim_wanted <= 1'b0;
    end else if (fifo_xrst) begin
      last_valid <= 1'b0;
      front_enabled <= 1'b0;
      reclaim_wanted <= 1'b0;
    end else begin
      reclaim_wanted <= reclaim_next;
      if (header_new) begin
        front_enabled <= lookup_enable;
        if (lookup_enable) begin
          last_valid <= 1'b1;
          last_conn <= d_conn;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_killed <= 1'b0;
      pend_valid <= 1'b0;
      pend_source <= SOURCE_STORE;
      pend_conn <= 6'd0;
      pend_bundle <= 6'd0;
      pend_state <= 32'd0;
    end else if (header_new) begin
      pend_killed <= kill_valid & (kill_conn == d_conn);
      pend_valid <= valid_bit;
      pend_conn <= d_conn;
      pend_bundle <= lookup_bundle;
      pend_source <= from_live ? SOURCE_LIVE : SOURCE_STORE;
    end else begin
      // A save that ended in the cycle before the take-back has set its valid bit
      // after the header sampled it, and the state word read from the store is current.
      if (reclaim_wanted) begin
        pend_valid <= 1'b1;
      end
      if (reclaim) begin
        pend_source <= SOURCE_SAVE;
        pend_state <= save_state;
      end else if (state_arriving & (pend_source == SOURCE_STORE)) begin
        pend_state <= pms_p1_rdata;
      end
      if (kill_valid & (kill_conn == pend_conn)) begin
        pend_killed <= 1'b1;
      end
    end
  end

  // LANE VALUES
  logic [5:0]  lane_li1;
  logic [5:0]  lane_li0_plus3;
  logic [6:0]  lane_li0_minus1;
  logic [6:0]  lane_li1_plus4;
  logic [6:0]  lane_li2_plus1;
  logic [6:0]  lane_li3_plus2;
  logic [5:0]  lane_li3_plus2_capped;
  logic        lane_li0_zero;
  logic        lane_li0_one;
  logic        lane_li1_zero;
  logic        lane_li0_bad;
  logic        lane_li1_bad;
  logic        lane_li3_bad;
  logic [3:0]  lane_cid_zero;
  logic        lane_bad012;
  logic        lane_bad123;
  logic [4:0]  lane_part23;
  logic [4:0]  lane_part3;
  logic [4:0]  lane_tail0;
  logic [4:0]  lane_tail01;
  logic [4:0]  lane_tail1;
  logic [4:0]  lane_tail12;
  logic        stf_parity_ok;
  logic [5:0]  stf_offset;
  logic        stf_sn;
  logic        stf_offset_bad;
  logic [6:0]  stf_offset_plus1;
  logic        stf_offset_match_one;

  extract_lanes u_lanes (
    .word                 (s_data),
    .li1                  (lane_li1),
    .li0_plus3            (lane_li0_plus3),
    .li0_minus1           (lane_li0_minus1),
    .li1_plus4            (lane_li1_plus4),
    .li2_plus1            (lane_li2_plus1),
    .li3_plus2            (lane_li3_plus2),
    .li3_plus2_capped     (lane_li3_plus2_capped),
    .li0_zero             (lane_li0_zero),
    .li0_one              (lane_li0_one),
    .li1_zero             (lane_li1_zero),
    .li0_bad              (lane_li0_bad),
    .li1_bad              (lane_li1_bad),
    .li3_bad              (lane_li3_bad),
    .cid_zero             (lane_cid_zero),
    .bad012               (lane_bad012),
    .bad123               (lane_bad123),
    .part23               (lane_part23),
    .part3                (lane_part3),
    .tail0                (lane_tail0),
    .tail01               (lane_tail01),
    .tail1                (lane_tail1),
    .tail12               (lane_tail12),
    .stf_parity_ok        (stf_parity_ok),
    .stf_offset           (stf_offset),
    .stf_sn               (stf_sn),
    .stf_offset_bad       (stf_offset_bad),
    .stf_offset_plus1     (stf_offset_plus1),
    .stf_offset_match_one (stf_offset_match_one)
  );

  // CELL START
  // The cell start is decided in the start stage from the first payload word and the selected
  // state, which is the live state of the last cell, the save in flight or the stored state word.
  logic [31:0] live_state;
  logic        live_usable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] start_word;          // total and spare bits are not needed to start a cell
  /* verilator lint_on UNUSEDSIGNAL */
  logic        start_usable;
  logic [5:0]  start_held;
  logic        start_sn_last;
  logic        start_sync;
  logic [5:0]  start_expect;
  logic [4:0]  start_hdrp;
  logic        start_libad;
  logic        in_sync;
  logic        sn_bad;
  logic        holding;
  logic        held_one;
  logic        held_two;
  logic        offset_match;
  logic        stf_bad;
  logic        continue_held;
  logic        header_bad_one;
  logic        header_bad_two;
  logic        start_bad;
  logic [6:0]  start_dist;
  logic        need_reload;
  logic        start_killed;
  logic        start_moves;

  assign start_word = (pend_source == SOURCE_LIVE) ? live_state : pend_state;
  assign start_usable = ((pend_source == SOURCE_LIVE) ? live_usable : pend_valid) & ~pend_killed;

  assign start_held = start_word[31:26];
  assign start_sn_last = start_word[19];
  assign start_sync = start_word[18];
  assign start_expect = start_word[17:12];
  assign start_hdrp = start_word[11:7];
  assign start_libad = start_word[6];

  assign in_sync = start_usable & start_sync;
  assign sn_bad = in_sync & (stf_sn == start_sn_last);
  assign holding = in_sync & (start_held != 6'd0) & ~sn_bad;
  assign held_one = start_held == 6'd1;
  assign held_two = start_held == 6'd2;
  assign offset_match = held_one ? stf_offset_match_one : (stf_offset == start_expect);
  assign stf_bad = ~stf_parity_ok | stf_offset_bad;
  assign continue_held = ~stf_bad & holding & offset_match;
  assign header_bad_one = ((start_hdrp != lane_tail12) | lane_li1_bad);
  assign header_bad_two = ((start_hdrp != lane_tail1) | start_libad);
  assign start_bad = continue_held & ((held_one & header_bad_one) | (held_two & header_bad_two));
  assign start_dist = (continue_held & held_one) ? lane_li1_plus4 : stf_offset_plus1;
  assign need_reload = continue_held & (pend_source == SOURCE_STORE);
  assign start_killed = pend_killed | (kill_valid & (kill_conn == pend_conn));

  // PARSER
  logic        header_error;
  logic        stage_valid;
  logic        stage_first;
  logic [31:0] stage_data;
  logic        seg_a_valid;
  logic [3:0]  seg_a_mask;
  logic [5:0]  seg_a_base;
  logic        seg_a_complete;
  logic        seg_a_discard;
  logic [5:0]  seg_a_total;
  logic        seg_b_valid;
  logic [1:0]  seg_b_lane;
  logic        seg_b_complete;
  logic [5:0]  stage_conn;
  logic [5:0]  stage_bundle;
  logic [1:0]  stage_source;
  logic        stage_continue;
  logic        old_valid;
  logic [5:0]  old_conn;
  logic [31:0] old_state;

  extract_parser u_parser (
    .clk                   (clk),
    .stage_clk             (stage_clk),
    .rst_n                 (rst_n),
    .flush                 (fifo_xrst),
    .advance               (advance),
    .load                  (s_load),
    .load_first            (s_first),
    .load_last             (s_index == 4'd12),
    .load_data             (s_data),
    .load_li1              (lane_li1),
    .load_li0_plus3        (lane_li0_plus3),
    .load_li0_minus1       (lane_li0_minus1),
    .load_li2_plus1        (lane_li2_plus1),
    .load_li3_plus2        (lane_li3_plus2),
    .load_li3_plus2_capped (lane_li3_plus2_capped),
    .load_li0_zero         (lane_li0_zero),
    .load_li0_one          (lane_li0_one),
    .load_li1_zero         (lane_li1_zero),
    .load_li0_bad          (lane_li0_bad),
    .load_li3_bad          (lane_li3_bad),
    .load_cid_zero         (lane_cid_zero),
    .load_bad012           (lane_bad012),
    .load_bad123           (lane_bad123),
    .load_part23           (lane_part23),
    .load_part3            (lane_part3),
    .load_tail0            (lane_tail0),
    .load_tail01           (lane_tail01),
    .start_dist            (start_dist),
    .start_count           (start_held - 6'd1),
    .start_continue        (continue_held),
    .start_drop            (stf_bad),
    .start_bad             (start_bad),
    .start_sn              (stf_sn),
    .start_conn            (pend_conn),
    .start_bundle          (pend_bundle),
    .start_source          (pend_source),
    .start_killed          (start_killed),
    .kill_valid            (kill_valid),
    .kill_conn             (kill_conn),
    .live_state            (live_state),
    .live_usable           (live_usable),
    .header_error          (header_error),
    .stage_valid           (stage_valid),
    .stage_first           (stage_first),
    .stage_data            (stage_data),
    .seg_a_valid           (seg_a_valid),
    .seg_a_mask            (seg_a_mask),
    .seg_a_base            (seg_a_base),
    .seg_a_complete        (seg_a_complete),
    .seg_a_discard         (seg_a_discard),
    .seg_a_total           (seg_a_total),
    .seg_b_valid           (seg_b_valid),
    .seg_b_lane            (seg_b_lane),
    .seg_b_complete        (seg_b_complete),
    .stage_conn            (stage_conn),
    .stage_bundle          (stage_bundle),
    .stage_source          (stage_source),
    .stage_continue        (stage_continue),
    .old_valid             (old_valid),
    .old_conn              (old_conn),
    .old_state             (old_state)
  );

  // PORT 1: STATE READS FIRST, RELOADS IN THE OTHER CYCLES
  logic        state_read;
  logic        reload_read;
  logic [9:0]  reload_address;
  logic [3:0]  reload_index;
  logic        tag1_state;
  logic        tag1_reload;
  logic [3:0]  tag1_index;
  logic        tag2_reload;
  logic [3:0]  tag2_index;

  // The state read is issued while a header waits at the FIFO output and counts in the
  // cycle the header is taken.
  assign state_read = fifo_valid & fifo_first & ~fifo_xrst;
  assign pms_p1_en = state_read | reload_read;
  assign pms_p1_addr = state_read ? {fifo_conn, 4'd0} : reload_address;

  // reads in flight dropped on a crossing reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_state <= 1'b0;
      tag1_reload <= 1'b0;
      tag1_index <= 4'd0;
      state_arriving <= 1'b0;
      tag2_reload <= 1'b0;
      tag2_index <= 4'd0;
    end else if (fifo_xrst) begin
      tag1_state <= 1'b0;
      tag1_reload <= 1'b0;
      state_arriving <= 1'b0;
      tag2_reload <= 1'b0;
    end else begin
      tag1_state <= take & fifo_first;
      tag1_reload <= reload_read;
      tag1_index <= reload_index;
      state_arriving <= tag1_state;
      tag2_reload <= tag1_reload;
      tag2_index <= tag1_index;
    end
  end

  // ASSEMBLY
  logic        store_write;

  extract_assembly u_assembly (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .flush               (fifo_xrst),
    .stage_valid         (stage_valid),
    .stage_first         (stage_first),
    .stage_data          (stage_data),
    .seg_a_valid         (seg_a_valid),
    .seg_a_mask          (seg_a_mask),
    .seg_a_base          (seg_a_base),
    .seg_a_complete      (seg_a_complete),
    .seg_a_discard       (seg_a_discard),
    .seg_a_total         (seg_a_total),
    .seg_b_valid         (seg_b_valid),
    .seg_b_lane          (seg_b_lane),
    .seg_b_complete      (seg_b_complete),
    .stage_conn          (stage_conn),
    .stage_bundle        (stage_bundle),
    .stage_source        (stage_source),
    .stage_continue      (stage_continue),
    .old_valid           (old_valid),
    .old_conn            (old_conn),
    .old_state           (old_state),
    .stall               (stall),
    .reclaim             (reclaim),
    .save_active         (save_active),
    .save_conn           (save_conn),
    .save_state          (save_state),
    .reload_start        (start_moves & need_reload),
    .reload_conn         (pend_conn),
    .reload_words        (4'((start_held + 6'd3) >> 2)),
    .port_busy           (state_read),
    .reload_read         (reload_read),
    .reload_address      (reload_address),
    .reload_index        (reload_index),
    .reload_return       (tag2_reload),
    .reload_return_index (tag2_index),
    .store_rdata         (pms_p1_rdata),
    .kill_valid          (kill_valid),
    .kill_conn           (kill_conn),
    .valid_index         (d_conn),
    .valid_bit           (valid_bit),
    .store_write         (store_write),
    .store_address       (pms_p0_addr),
    .store_wdata         (pms_p0_wdata),
    .mc_valid            (mc_valid),
    .mc_ready            (mc_ready),
    .mc_data             (mc_data),
    .mc_first            (mc_first),
    .mc_last             (mc_last),
    .mc_len              (mc_len),
    .mc_conn             (mc_conn),
    .mc_bundle           (mc_bundle)
  );

  assign pms_p0_en = store_write;
  assign pms_p0_we = store_write;
  assign pms_p0_wmask = 4'hF;

  // CONFIGURATION AND COUNTERS
  logic [6:0]  count_event;

  assign start_moves = advance & s_load & s_first;
  assign count_event[0] = take & fifo_first;
  assign count_event[1] = header_new & ~lookup_enable;
  assign count_event[2] = start_moves & stf_bad;
  assign count_event[3] = start_moves & ~stf_bad & sn_bad;
  assign count_event[4] = start_moves & ~stf_bad & ~sn_bad & in_sync & (start_held != 6'd0)
                        & ~offset_match;
  assign count_event[5] = header_error;
  assign count_event[6] = mc_valid & mc_ready & mc_last;

  extract_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .lookup_request (header_new),
    .lookup_conn    (d_conn),
    .lookup_enable  (lookup_enable),
    .lookup_bundle  (lookup_bundle),
    .count_event    (count_event),
    .kill_valid     (kill_valid),
    .kill_conn      (kill_conn)
  );

endmodule
