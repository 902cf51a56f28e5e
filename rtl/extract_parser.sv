// Byte-position loop of the minicell extractor, one payload word a cycle with all four lanes.
module extract_parser (
  input  logic        clk,
  input  logic        stage_clk,      // clk gated by advance
  input  logic        rst_n,
  input  logic        flush,
  input  logic        advance,
  // word from the delay stage
  input  logic        load,
  input  logic        load_first,
  input  logic        load_last,
  input  logic [31:0] load_data,
  input  logic [5:0]  load_li1,
  input  logic [5:0]  load_li0_plus3,
  input  logic [6:0]  load_li0_minus1,
  input  logic [6:0]  load_li2_plus1,
  input  logic [6:0]  load_li3_plus2,
  input  logic [5:0]  load_li3_plus2_capped,
  input  logic        load_li0_zero,
  input  logic        load_li0_one,
  input  logic        load_li1_zero,
  input  logic        load_li0_bad,
  input  logic        load_li3_bad,
  input  logic [3:0]  load_cid_zero,
  input  logic        load_bad012,
  input  logic        load_bad123,
  input  logic [4:0]  load_part23,
  input  logic [4:0]  load_part3,
  input  logic [4:0]  load_tail0,
  input  logic [4:0]  load_tail01,
  // cell start, valid with the first payload word
  input  logic [6:0]  start_dist,
  input  logic [5:0]  start_count,
  input  logic        start_continue,
  input  logic        start_drop,
  input  logic        start_bad,
  input  logic        start_sn,
  input  logic [5:0]  start_conn,
  input  logic [5:0]  start_bundle,
  input  logic [1:0]  start_source,
  input  logic        start_killed,
  // invalidation
  input  logic        kill_valid,
  input  logic [5:0]  kill_conn,
  // state left by the last parsed cell
  output logic [31:0] live_state,
  output logic        live_usable,
  output logic        header_error,
  // assembly stage
  output logic        stage_valid,
  output logic        stage_first,
  output logic [31:0] stage_data,
  output logic        seg_a_valid,
  output logic [3:0]  seg_a_mask,
  output logic [5:0]  seg_a_base,
  output logic        seg_a_complete,
  output logic        seg_a_discard,
  output logic [5:0]  seg_a_total,
  output logic        seg_b_valid,
  output logic [1:0]  seg_b_lane,
  output logic        seg_b_complete,
  output logic [5:0]  stage_conn,
  output logic [5:0]  stage_bundle,
  output logic [1:0]  stage_source,
  output logic        stage_continue,
  output logic        old_valid,
  output logic [5:0]  old_conn,
  output logic [31:0] old_state
);

  // PARSER REGISTER
  logic        p0_valid;
  logic        p0_first;
  logic        p0_last;
  logic [31:0] p0_data;
  logic [5:0]  p0_li1;
  logic [5:0]  p0_li0_plus3;
  logic [6:0]  p0_li0_minus1;
  logic [6:0]  p0_li2_plus1;
  logic [6:0]  p0_li3_plus2;
  logic [5:0]  p0_li3_plus2_capped;
  logic        p0_li0_zero;
  logic        p0_li0_one;
  logic        p0_li1_zero;
  logic        p0_li0_bad;
  logic        p0_li3_bad;
  logic [3:0]  p0_cid_zero;
  logic        p0_bad012;
  logic        p0_bad123;
  logic [4:0]  p0_part23;
  logic [4:0]  p0_part3;
  logic [4:0]  p0_tail0;
  logic [4:0]  p0_tail01;
  logic [6:0]  p0_start_dist;
  logic [5:0]  p0_start_count;
  logic        p0_start_continue;
  logic        p0_start_drop;
  logic        p0_start_bad;
  logic        p0_sn;
  logic [5:0]  p0_conn;
  logic [5:0]  p0_bundle;
  logic [1:0]  p0_source;
  logic        p0_killed;

  // CONTEXT OF THE LAST PARSED WORD
  logic [6:0]  ctx_dist;            // bytes from lane 0 of the next word to the next header
  logic        ctx_need1;           // last header byte of the open minicell is in lane 0
  logic        ctx_need2;           // LI byte in lane 0, last header byte in lane 1
  logic [5:0]  ctx_count;           // bytes of the open minicell before lane 0
  logic        ctx_active;
  logic        ctx_drop;
  logic        ctx_sync;
  logic [4:0]  ctx_hdrp;            // remainder of the header bytes seen so far
  logic        ctx_libad;
  logic [5:0]  ctx_held;
  logic [5:0]  ctx_expect;          // OSF the next cell must carry
  logic        ctx_sn;
  logic [5:0]  ctx_conn;
  logic        ctx_valid;
  logic        ctx_killed;
  logic        ctx_done;

  // LOOP SIGNALS
  logic [6:0]  dist_in;
  logic [5:0]  count_in;
  logic        active_in;
  logic        drop_in;
  logic        sync_in;
  logic        need1;
  logic        need2;
  logic        start_here;
  logic [1:0]  start_lane;
  logic [3:0]  a_mask;
  logic        a_ends;
  logic        a_live;
  logic        a_bad;
  logic        a_complete;
  logic [5:0]  a_total;
  logic        b_consider;
  logic        b_pad;
  logic        b_bad;
  logic        b_start;
  logic        b_complete;
  logic        drop_next;
  logic        active_next;
  logic [5:0]  count_next;
  logic [6:0]  dist_next;
  logic [5:0]  expect_next;
  logic [4:0]  hdrp_next;
  logic        sync_next;
  logic        move;
  logic        kill_ctx;
  logic        kill_p0;
  logic        kill_old;

  assign move = advance & p0_valid;
  assign kill_ctx = kill_valid & ctx_valid & (kill_conn == ctx_conn);
  assign kill_p0 = kill_valid & p0_valid & p0_first & (kill_conn == p0_conn);
  assign kill_old = kill_valid & stage_valid & stage_first & (kill_conn == old_conn);

  // LOAD FROM THE DELAY STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else if (flush) begin
      p0_valid <= 1'b0;
    end else if (advance) begin
      p0_valid <= load;
    end
  end

  // The word registers load on every advance and are used only while p0_valid is set.
  // Cell-start values are used with the first word only.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_first <= 1'b0;
      p0_last <= 1'b0;
      p0_data <= 32'd0;
      p0_li1 <= 6'd0;
      p0_li0_plus3 <= 6'd0;
      p0_li0_minus1 <= 7'd0;
      p0_li2_plus1 <= 7'd0;
      p0_li3_plus2 <= 7'd0;
      p0_li3_plus2_capped <= 6'd0;
      p0_li0_zero <= 1'b0;
      p0_li0_one <= 1'b0;
      p0_li1_zero <= 1'b0;
      p0_li0_bad <= 1'b0;
      p0_li3_bad <= 1'b0;
      p0_cid_zero <= 4'd0;
      p0_bad012 <= 1'b0;
      p0_bad123 <= 1'b0;
      p0_part23 <= 5'd0;
      p0_part3 <= 5'd0;
      p0_tail0 <= 5'd0;
      p0_tail01 <= 5'd0;
      p0_start_dist <= 7'd0;
      p0_start_count <= 6'd0;
      p0_start_continue <= 1'b0;
      p0_start_bad <= 1'b0;
      p0_sn <= 1'b0;
      p0_conn <= 6'd0;
      p0_bundle <= 6'd0;
      p0_source <= 2'd0;
    end else begin
      p0_first <= load_first;
      p0_last <= load_last;
      p0_data <= load_data;
      p0_li1 <= load_li1;
      p0_li0_plus3 <= load_li0_plus3;
      p0_li0_minus1 <= load_li0_minus1;
      p0_li2_plus1 <= load_li2_plus1;
      p0_li3_plus2 <= load_li3_plus2;
      p0_li3_plus2_capped <= load_li3_plus2_capped;
      p0_li0_zero <= load_li0_zero;
      p0_li0_one <= load_li0_one;
      p0_li1_zero <= load_li1_zero;
      p0_li0_bad <= load_li0_bad;
      p0_li3_bad <= load_li3_bad;
      p0_cid_zero <= load_cid_zero;
      p0_bad012 <= load_bad012;
      p0_bad123 <= load_bad123;
      p0_part23 <= load_part23;
      p0_part3 <= load_part3;
      p0_tail0 <= load_tail0;
      p0_tail01 <= load_tail01;
      p0_start_dist <= start_dist;
      p0_start_count <= start_count;
      p0_start_continue <= start_continue;
      p0_start_bad <= start_bad;
      p0_sn <= start_sn;
      p0_conn <= start_conn;
      p0_bundle <= start_bundle;
      p0_source <= start_source;
    end
  end

  // An invalidation can hit the first word while it waits here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_start_drop <= 1'b0;
      p0_killed <= 1'b0;
    end else if (advance) begin
      p0_start_drop <= start_drop;
      p0_killed <= start_killed | (kill_valid & (kill_conn == start_conn));
    end else if (kill_p0) begin
      p0_start_drop <= 1'b1;
      p0_killed <= 1'b1;
    end
  end

  // LOOP INPUTS
  always_comb begin
    dist_in = p0_first ? p0_start_dist : ctx_dist;
    count_in = p0_first ? p0_start_count : ctx_count;
    active_in = p0_first ? p0_start_continue : ctx_active;
    drop_in = p0_first ? p0_start_drop : ctx_drop;
    sync_in = p0_first ? ~p0_start_drop : ctx_sync;
    need1 = ~p0_first & ctx_need1;
    need2 = ~p0_first & ctx_need2;
  end

  // HEADER START
  assign start_here = need2 ? p0_li0_zero : (dist_in[6:2] == 5'd0);
  assign start_lane = need2 ? 2'd3 : dist_in[1:0];

  // OPEN MINICELL
  always_comb begin
    if (need2) begin
      a_mask = p0_li0_zero ? 4'b0111 : 4'b1111;
      a_ends = p0_li0_zero | p0_li0_one;
    end else begin
      case (dist_in[1:0])
        2'd0: a_mask = 4'b0000;
        2'd1: a_mask = 4'b0001;
        2'd2: a_mask = 4'b0011;
        default: a_mask = 4'b0111;
      endcase
      if (dist_in[6:2] != 5'd0) begin
        a_mask = 4'b1111;
      end
      a_ends = (dist_in != 7'd0) & (dist_in <= 7'd4);
    end
    if (p0_first) begin
      a_mask[0] = 1'b0;
    end
  end

  assign a_live = active_in & ~drop_in;

  always_comb begin
    a_bad = 1'b0;
    if (p0_first) begin
      a_bad = p0_start_bad;
    end else if (need1) begin
      a_bad = (ctx_hdrp != p0_tail0) | ctx_libad;
    end else if (need2) begin
      a_bad = (ctx_hdrp != p0_tail01) | p0_li0_bad;
    end
    a_bad = a_bad & a_live;
  end

  assign a_complete = a_live & ~a_bad & a_ends;
  assign a_total = count_in + (need2 ? p0_li0_plus3 : dist_in[5:0]);

  // NEW MINICELL
  assign b_consider = start_here & ~drop_in & ~a_bad;
  assign b_pad = b_consider & p0_cid_zero[start_lane];
  assign b_bad = b_consider & ~b_pad
               & (((start_lane == 2'd0) & p0_bad012) | ((start_lane == 2'd1) & p0_bad123));
  assign b_start = b_consider & ~b_pad & ~b_bad;
  assign b_complete = b_start & (start_lane == 2'd0) & p0_li1_zero;

  // NEXT POSITION
  always_comb begin
    if (need2) begin
      dist_next = p0_li0_minus1;
    end else if (!start_here) begin
      dist_next = dist_in - 7'd4;
    end else begin
      case (start_lane)
        2'd0: dist_next = {1'b0, p0_li1};
        2'd1: dist_next = p0_li2_plus1;
        2'd2: dist_next = p0_li3_plus2;
        default: dist_next = 7'd0;
      endcase
    end
  end

  assign expect_next = (b_start & (start_lane == 2'd2)) ? p0_li3_plus2_capped : dist_next[5:0];
  assign drop_next = drop_in | a_bad | b_pad | b_bad;
  assign active_next = b_start ? ~b_complete : (a_live & ~a_bad & ~a_ends);
  assign count_next = b_start ? (6'd4 - {4'd0, start_lane}) : (count_in + 6'd4);
  assign hdrp_next = (start_lane == 2'd3) ? p0_part3 : p0_part23;
  assign sync_next = sync_in & ~(a_bad | b_bad);
  assign header_error = move & (a_bad | b_bad);

  // CONTEXT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_dist <= 7'd0;
      ctx_need1 <= 1'b0;
      ctx_need2 <= 1'b0;
      ctx_count <= 6'd0;
      ctx_active <= 1'b0;
      ctx_drop <= 1'b0;
      ctx_sync <= 1'b0;
      ctx_hdrp <= 5'd0;
      ctx_libad <= 1'b0;
      ctx_held <= 6'd0;
      ctx_expect <= 6'd0;
      ctx_sn <= 1'b0;
      ctx_conn <= 6'd0;
      ctx_valid <= 1'b0;
      ctx_killed <= 1'b0;
      ctx_done <= 1'b0;
    end else if (flush) begin
      ctx_valid <= 1'b0;
      ctx_active <= 1'b0;
      ctx_held <= 6'd0;
    end else begin
      if (move) begin
        ctx_dist <= dist_next;
        ctx_need1 <= b_start & (start_lane == 2'd2);
        ctx_need2 <= b_start & (start_lane == 2'd3);
        ctx_count <= count_next;
        ctx_active <= active_next;
        ctx_drop <= drop_next;
        ctx_sync <= sync_next;
        ctx_hdrp <= hdrp_next;
        ctx_libad <= p0_li3_bad;
        ctx_held <= active_next ? count_next : 6'd0;
        ctx_expect <= expect_next;
        ctx_done <= p0_last;
        if (p0_first) begin
          ctx_sn <= p0_sn;
          ctx_conn <= p0_conn;
          ctx_valid <= 1'b1;
          ctx_killed <= p0_killed | kill_p0;
        end
      end

      // invalidated connection drops the rest of the cell
      if (move & p0_first) begin
        if (kill_p0) begin
          ctx_drop <= 1'b1;
          ctx_active <= 1'b0;
          ctx_held <= 6'd0;
        end
      end else if (kill_ctx) begin
        ctx_killed <= 1'b1;
        ctx_drop <= 1'b1;
        ctx_active <= 1'b0;
        ctx_held <= 6'd0;
      end
    end
  end

  assign live_state = {ctx_held, 6'd0, ctx_sn, ctx_sync, ctx_expect, ctx_hdrp, ctx_libad, 6'd0};
  assign live_usable = ctx_valid & ~ctx_killed & ctx_done;

  // ASSEMBLY STAGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (flush) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= p0_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_data <= 32'd0;
      seg_a_valid <= 1'b0;
      seg_a_mask <= 4'd0;
      seg_a_base <= 6'd0;
      seg_a_complete <= 1'b0;
      seg_a_discard <= 1'b0;
      seg_a_total <= 6'd0;
      seg_b_valid <= 1'b0;
      seg_b_lane <= 2'd0;
      seg_b_complete <= 1'b0;
      stage_conn <= 6'd0;
      stage_bundle <= 6'd0;
      stage_source <= 2'd0;
      stage_continue <= 1'b0;
      old_conn <= 6'd0;
      old_state <= 32'd0;
    end else begin
      stage_first <= p0_first;
      stage_data <= p0_data;
      seg_a_valid <= a_live;
      seg_a_mask <= a_mask;
      seg_a_base <= count_in;
      seg_a_complete <= a_complete;
      seg_a_discard <= a_bad;
      seg_a_total <= a_total;
      seg_b_valid <= b_start;
      seg_b_lane <= start_lane;
      seg_b_complete <= b_complete;
      stage_conn <= p0_conn;
      stage_bundle <= p0_bundle;
      stage_source <= p0_source;
      stage_continue <= p0_start_continue;
      old_conn <= ctx_conn;
      old_state <= live_state;
    end
  end

  // replaced state, for the save of the previous connection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
    end else if (flush) begin
      old_valid <= 1'b0;
    end else if (advance) begin
      old_valid <= p0_valid & p0_first & live_usable & ~kill_ctx;
    end else if (kill_old) begin
      old_valid <= 1'b0;
    end
  end

endmodule
