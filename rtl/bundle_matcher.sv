// Bundle matcher with IPv4/UDP checks, port match and minicell split of incoming bundles.
module bundle_matcher #(
  parameter int BUNDLES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // packet ingress FIFO read side
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [2:0]  in_nbytes,
  input  logic        in_xrst,

  // minicells to the packer
  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [31:0] mc_data,
  output logic        mc_first,
  output logic        mc_last,
  output logic [5:0]  mc_len,
  output logic [5:0]  mc_conn,

  // configuration
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,      // bits 30:16 have no register here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam int COUNTERS = 5;
  localparam int PKT_DROPPED   = 0;
  localparam int PORT_MISSES   = 1;
  localparam int BAD_ENTRY     = 2;
  localparam int HDR_ERRORS    = 3;
  localparam int CUT_MINICELLS = 4;

  // INPUT REGISTER
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_sop;
  logic        word_eop;
  logic [2:0]  word_nbytes;
  logic        word_advance;

  assign in_ready = !in_xrst && (!word_valid || word_advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_data   <= 32'd0;
      word_sop    <= 1'b0;
      word_eop    <= 1'b0;
      word_nbytes <= 3'd0;
    end else if (in_xrst) begin
      word_valid <= 1'b0;
    end else if (in_ready) begin
      word_valid <= in_valid;
      if (in_valid) begin
        word_data   <= in_data;
        word_sop    <= in_sop;
        word_eop    <= in_eop;
        word_nbytes <= in_nbytes;
      end
    end
  end

  logic [7:0] lane_byte [4];

  assign lane_byte[0] = word_data[31:24];
  assign lane_byte[1] = word_data[23:16];
  assign lane_byte[2] = word_data[15:8];
  assign lane_byte[3] = word_data[7:0];

  // PACKET HEADER
  logic        packet_open;
  logic [3:0]  word_index;
  logic        header_bad;
  logic [19:0] checksum_sum;
  logic        checksum_good;
  logic [15:0] bytes_left;
  logic        payload_live;
  logic        port_hit;

  logic        word_taken;
  logic [3:0]  index_now;
  logic [15:0] left_now;
  logic        header_word;
  logic        payload_word;
  logic        length_end;
  logic        payload_end;
  logic        final_word;
  logic [2:0]  lanes;
  logic        verdict_drop;
  logic        verdict_miss;
  logic        count_dropped;
  logic        count_missed;

  assign word_taken   = word_valid && (word_sop || packet_open);
  assign index_now    = word_sop ? 4'd0 : word_index;
  assign left_now     = (index_now == 4'd0) ? word_data[15:0] : bytes_left;
  assign header_word  = word_taken && (index_now < 4'd8);
  assign payload_word = word_taken && !header_word && payload_live;
  assign length_end   = (left_now <= 16'd4);
  assign payload_end  = (bytes_left <= 16'd4);
  assign final_word   = payload_word && (word_eop || payload_end);

  // valid bytes of a payload word, bounded by the total length and by eop
  always_comb begin
    lanes = payload_end ? bytes_left[2:0] : 3'd4;
    if (word_eop && (word_nbytes < lanes)) begin
      lanes = word_nbytes;
    end
  end

  // checks in header field order, decided at word 7 or an early eop
  assign verdict_drop = header_bad
                     || !checksum_good
                     || (word_eop && (word_nbytes != 3'd4));
  assign verdict_miss = !port_hit;
  assign count_dropped = word_advance && header_word
                      && ((word_eop && (index_now < 4'd7))
                       || ((index_now == 4'd7) && verdict_drop));
  assign count_missed  = word_advance && header_word
                      && (index_now == 4'd7) && !verdict_drop && verdict_miss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      word_index   <= 4'd0;
      header_bad   <= 1'b0;
      bytes_left   <= 16'd0;
      payload_live <= 1'b0;
    end else if (in_xrst) begin
      packet_open  <= 1'b0;
      payload_live <= 1'b0;
    end else if (word_advance && word_taken) begin
      packet_open <= !word_eop;
      if (index_now != 4'd8) begin
        word_index <= index_now + 4'd1;
      end
      bytes_left <= length_end ? 16'd0 : (left_now - 16'd4);

      // version, IHL, total length, protocol
      if (index_now == 4'd0) begin
        header_bad <= (word_data[31:28] != 4'd4)
                   || (word_data[27:24] != 4'd5)
                   || (word_data[15:0] < 16'd32);
      end
      if ((index_now == 4'd2) && (word_data[23:16] != 8'd17)) begin
        header_bad <= 1'b1;
      end

      if (index_now == 4'd7) begin
        payload_live <= !word_eop && !verdict_drop && !verdict_miss && !length_end;
      end else if (final_word || word_eop) begin
        payload_live <= 1'b0;
      end
    end
  end

  // HEADER CHECKSUM
  // The two halves of a word are added first and the sum joins the total a cycle later, so each
  // cycle holds one two-input add. The check runs freely and is ready three cycles after word 4,
  // before word 7 can arrive.
  logic [16:0] halves_sum;
  logic        halves_valid;
  logic        halves_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halves_sum    <= 17'd0;
      halves_valid  <= 1'b0;
      halves_first  <= 1'b0;
      checksum_sum  <= 20'd0;
      checksum_good <= 1'b0;
    end else begin
      halves_valid <= word_advance && header_word && (index_now < 4'd5);
      if (word_advance && header_word && (index_now < 4'd5)) begin
        halves_sum   <= 17'(word_data[31:16]) + 17'(word_data[15:0]);
        halves_first <= (index_now == 4'd0);
      end
      if (halves_valid) begin
        checksum_sum <= (halves_first ? 20'd0 : checksum_sum) + 20'(halves_sum);
      end
      // 0xFFFF in ones' complement when the low half complements the carries
      checksum_good <= (checksum_sum[15:4] == 12'hFFF)
                    && (checksum_sum[3:0] == ~checksum_sum[19:16]);
    end
  end

  // PORT TABLE
  logic        table_write;
  logic [31:0] table_entry;

  assign table_write = cfg_valid && cfg_write && (cfg_addr[11:6] == 6'd0);

  matcher_port_table #(
    .BUNDLES (BUNDLES)
  ) u_ports (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (table_write),
    .write_bundle (cfg_addr[5:0]),
    .write_enable (cfg_wdata[31]),
    .write_port   (cfg_wdata[15:0]),
    .read_bundle  (cfg_addr[5:0]),
    .read_entry   (table_entry),
    .lookup_load  (word_advance && header_word && (index_now == 4'd5)),
    .lookup_port  (word_data[15:0]),
    .lookup_hit   (port_hit)
  );

  // ENTRY PARSER
  // An entry is [conn][CID][LI,UUI][UUI,HEC][payload] and at least five bytes long, so a word
  // holds at most one entry boundary. The parser tracks the entry position of lane 0.
  logic       parse_head;
  logic [1:0] parse_position;               // head phase, 0 to 2, LI not yet known
  logic [5:0] parse_rest;                   // body phase, entry bytes from lane 0 on
  logic       parse_need_hec;
  logic       parse_stop;
  logic [7:0] head_conn;
  logic [7:0] head_cid;
  logic [7:0] head_li;
  logic [7:0] head_hec;
  logic [4:0] head_slot;
  logic [1:0] head_lane;
  logic [4:0] write_slot;

  logic [7:0] merged_conn;
  logic [7:0] merged_cid;
  logic [7:0] merged_li;
  logic [7:0] merged_hec;
  logic [4:0] merged_slot;
  logic [1:0] merged_lane;
  logic [5:0] merged_length;
  logic       li_zero;
  logic       li_one;

  logic       conn_event;
  logic       header_event;
  logic [1:0] header_lane;
  logic       end_event;
  logic [1:0] end_lane;
  logic       next_event;
  logic [7:0] next_conn;
  logic       next_has_cid;
  logic [7:0] next_cid;
  logic [1:0] next_cid_lane;
  logic       next_has_li;
  logic [7:0] next_li;

  logic       next_head;
  logic [1:0] next_position;
  logic [5:0] next_rest;
  logic       next_need_hec;

  always_comb begin
    merged_conn = head_conn;
    merged_cid  = head_cid;
    merged_li   = head_li;
    merged_hec  = head_hec;
    merged_slot = head_slot;
    merged_lane = head_lane;
    if (parse_head) begin
      case (parse_position)
        2'd0: begin
          merged_conn = lane_byte[0];
          merged_cid  = lane_byte[1];
          merged_li   = lane_byte[2];
          merged_hec  = lane_byte[3];
          merged_slot = write_slot;
          merged_lane = 2'd1;
        end
        2'd1: begin
          merged_cid  = lane_byte[0];
          merged_li   = lane_byte[1];
          merged_hec  = lane_byte[2];
          merged_slot = write_slot;
          merged_lane = 2'd0;
        end
        default: begin
          merged_li  = lane_byte[0];
          merged_hec = lane_byte[1];
        end
      endcase
    end else if (parse_need_hec) begin
      merged_hec = lane_byte[0];
    end
  end

  assign merged_length = merged_li[7:2] + 6'd4;
  assign li_zero       = (merged_li[7:2] == 6'd0);
  assign li_one        = (merged_li[7:2] == 6'd1);

  // events of the word and the next parse position
  always_comb begin
    conn_event    = parse_head && (parse_position == 2'd0);
    header_event  = parse_head || parse_need_hec;
    header_lane   = parse_head ? (2'd3 - parse_position) : 2'd0;
    end_event     = 1'b0;
    end_lane      = 2'd3;
    next_conn     = lane_byte[3];
    next_has_cid  = 1'b0;
    next_cid      = lane_byte[3];
    next_cid_lane = 2'd3;
    next_has_li   = 1'b0;
    next_li       = lane_byte[3];
    next_head     = 1'b0;
    next_position      = 2'd0;
    next_rest     = parse_rest - 6'd4;
    next_need_hec = 1'b0;
    if (parse_head) begin
      case (parse_position)
        2'd0: begin
          next_rest = merged_li[7:2] + 6'd1;
        end
        2'd1: begin
          next_rest = merged_li[7:2];
          if (li_zero) begin
            end_event = 1'b1;
            next_head = 1'b1;
          end
        end
        default: begin
          next_rest = merged_li[7:2] - 6'd1;
          if (li_zero) begin
            end_event = 1'b1;
            end_lane  = 2'd2;
            next_head = 1'b1;
            next_position  = 2'd1;
          end else if (li_one) begin
            end_event = 1'b1;
            next_head = 1'b1;
          end
        end
      endcase
    end else begin
      case (parse_rest)
        6'd1: begin
          end_event     = 1'b1;
          end_lane      = 2'd0;
          next_conn     = lane_byte[1];
          next_has_cid  = 1'b1;
          next_cid      = lane_byte[2];
          next_cid_lane = 2'd2;
          next_has_li   = 1'b1;
          next_li       = lane_byte[3];
          next_need_hec = 1'b1;
          next_rest     = lane_byte[3][7:2] + 6'd2;
        end
        6'd2: begin
          end_event     = 1'b1;
          end_lane      = 2'd1;
          next_conn     = lane_byte[2];
          next_has_cid  = 1'b1;
          next_cid      = lane_byte[3];
          next_cid_lane = 2'd3;
          next_head     = 1'b1;
          next_position      = 2'd2;
        end
        6'd3: begin
          end_event = 1'b1;
          end_lane  = 2'd2;
          next_head = 1'b1;
          next_position  = 2'd1;
        end
        6'd4: begin
          end_event = 1'b1;
          next_head = 1'b1;
        end
        default: begin
        end
      endcase
    end
    next_event = end_event && (end_lane != 2'd3);
  end

  // events within the valid lanes, in byte order, each stop hiding the later ones
  logic parse_word;
  logic conn_bad;
  logic header_valid;
  logic li_bad;
  logic end_valid;
  logic next_valid;
  logic next_bad;
  logic cut_valid;
  logic stop_now;

  assign parse_word   = payload_word && !parse_stop;
  assign conn_bad     = parse_word && conn_event && (lane_byte[0][7:6] != 2'd0);
  assign header_valid = parse_word && !conn_bad && header_event && (3'(header_lane) < lanes);
  assign li_bad       = header_valid && (merged_li[7:2] > 6'd44);
  assign end_valid    = parse_word && !conn_bad && !li_bad && end_event && (3'(end_lane) < lanes);
  assign next_valid   = end_valid && next_event && ((3'(end_lane) + 3'd1) < lanes);
  assign next_bad     = next_valid && (next_conn[7:6] != 2'd0);
  assign cut_valid    = parse_word && final_word && !conn_bad && !li_bad && !next_bad
                     && (!end_valid || next_valid);
  assign stop_now     = conn_bad || li_bad || next_bad;

  // STAGE 2 REGISTER
  logic       stage_valid;
  logic       stage_payload;
  logic       stage_final;
  logic       stage_conn_bad;
  logic       stage_header;
  logic       stage_li_bad;
  logic       stage_end;
  logic       stage_next_bad;
  logic       stage_cut;
  logic [5:0] stage_conn;
  logic [7:0] stage_cid;
  logic [7:0] stage_li;
  logic [7:0] stage_hec;
  logic [4:0] stage_slot;
  logic [1:0] stage_lane;
  logic [5:0] stage_length;
  logic       stage_stop;
  logic       stage_ready;
  logic       stage_commit;

  logic [1:0] queue_count;
  logic       hec_feedback;

  logic       buffer_room;
  logic       buffer_write;

  assign buffer_write = word_valid && parse_word;
  assign word_advance = word_valid && stage_ready && (!buffer_write || buffer_room);

  // PARSER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_head     <= 1'b1;
      parse_position <= 2'd0;
      parse_rest     <= 6'd0;
      parse_need_hec <= 1'b0;
      parse_stop     <= 1'b0;
      head_conn      <= 8'd0;
      head_cid       <= 8'd0;
      head_li        <= 8'd0;
      head_hec       <= 8'd0;
      head_slot      <= 5'd0;
      head_lane      <= 2'd0;
      write_slot     <= 5'd0;
    end else if (in_xrst) begin
      parse_head     <= 1'b1;
      parse_position <= 2'd0;
      parse_need_hec <= 1'b0;
      parse_stop     <= 1'b0;
    end else begin
      if (word_advance && header_word) begin
        parse_head     <= 1'b1;
        parse_position <= 2'd0;
        parse_need_hec <= 1'b0;
        parse_stop     <= 1'b0;
      end else if (word_advance && final_word) begin
        parse_head     <= 1'b1;
        parse_position <= 2'd0;
        parse_need_hec <= 1'b0;
        parse_stop     <= 1'b0;
      end else begin
        if (word_advance && parse_word) begin
          parse_head     <= next_head;
          parse_position <= next_position;
          parse_rest     <= next_rest;
          parse_need_hec <= next_need_hec;
          if (end_event) begin
            head_conn <= next_conn;
            if (next_has_cid) begin
              head_cid  <= next_cid;
              head_slot <= write_slot;
              head_lane <= next_cid_lane;
            end
            if (next_has_li) begin
              head_li <= next_li;
            end
          end else begin
            head_conn <= merged_conn;
            head_cid  <= merged_cid;
            head_li   <= merged_li;
            head_hec  <= merged_hec;
            head_slot <= merged_slot;
            head_lane <= merged_lane;
          end
        end
        if ((word_advance && stop_now) || hec_feedback) begin
          parse_stop <= 1'b1;
        end
      end
      if (word_advance && buffer_write) begin
        write_slot <= write_slot + 5'd1;
      end
    end
  end

  // STAGE 2: HEADER CHECK AND COMMIT
  logic [4:0] hec_expected;
  logic       hec_bad;
  logic       stage_live;
  logic       header_error;
  logic       push;

  matcher_hec u_hec (
    .cid     (stage_cid),
    .li_uui  (stage_li),
    .uui_low (stage_hec[7:5]),
    .hec     (hec_expected)
  );

  assign stage_ready  = !stage_valid || !stage_end || (queue_count != 2'd2);
  assign stage_commit = stage_valid && stage_ready;
  assign stage_live   = stage_commit && stage_payload && !stage_stop;
  // A CID 0 minicell would read as padding once packed into a cell, so it counts as a bad header.
  assign hec_bad      = stage_header && ((hec_expected != stage_hec[4:0]) || (stage_cid == 8'd0));
  assign header_error = stage_header && (stage_li_bad || hec_bad);
  assign push         = stage_live && stage_end && !header_error;
  assign hec_feedback = stage_live && hec_bad && !stage_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= 1'b0;
      stage_payload  <= 1'b0;
      stage_final    <= 1'b0;
      stage_conn_bad <= 1'b0;
      stage_header   <= 1'b0;
      stage_li_bad   <= 1'b0;
      stage_end      <= 1'b0;
      stage_next_bad <= 1'b0;
      stage_cut      <= 1'b0;
      stage_conn     <= 6'd0;
      stage_cid      <= 8'd0;
      stage_li       <= 8'd0;
      stage_hec      <= 8'd0;
      stage_slot     <= 5'd0;
      stage_lane     <= 2'd0;
      stage_length   <= 6'd0;
      stage_stop     <= 1'b0;
    end else if (in_xrst) begin
      stage_valid <= 1'b0;
      stage_stop  <= 1'b0;
    end else begin
      if (stage_commit) begin
        if (!stage_payload || stage_final) begin
          stage_stop <= 1'b0;
        end else if (stage_live && header_error) begin
          stage_stop <= 1'b1;
        end
      end
      if (word_advance) begin
        stage_valid    <= 1'b1;
        stage_payload  <= payload_word;
        stage_final    <= final_word;
        stage_conn_bad <= conn_bad;
        stage_header   <= header_valid;
        stage_li_bad   <= li_bad;
        stage_end      <= end_valid;
        stage_next_bad <= next_bad;
        stage_cut      <= cut_valid;
        stage_conn     <= merged_conn[5:0];
        stage_cid      <= merged_cid;
        stage_li       <= merged_li;
        stage_hec      <= merged_hec;
        stage_slot     <= merged_slot;
        stage_lane     <= merged_lane;
        stage_length   <= merged_length;
      end else if (stage_commit) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // MINICELL QUEUE
  logic [4:0] queue_slot   [2];
  logic [1:0] queue_lane   [2];
  logic [5:0] queue_length [2];
  logic [5:0] queue_conn   [2];
  logic       queue_head;
  logic       pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        queue_slot[entry]   <= 5'd0;
        queue_lane[entry]   <= 2'd0;
        queue_length[entry] <= 6'd0;
        queue_conn[entry]   <= 6'd0;
      end
    end else begin
      if (push) begin
        queue_slot[queue_head ^ queue_count[0]]   <= stage_slot;
        queue_lane[queue_head ^ queue_count[0]]   <= stage_lane;
        queue_length[queue_head ^ queue_count[0]] <= stage_length;
        queue_conn[queue_head ^ queue_count[0]]   <= stage_conn;
      end
      if (pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // BYTE BUFFER
  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_LOAD,
    EMIT_SEND
  } emit_state_t;

  emit_state_t emit_state;
  logic [4:0]  emit_slot;

  // Payload words are kept as they arrive. A minicell is read back from its CID byte on,
  // so the buffer holds whole words and only the read side shifts bytes.
  logic [31:0] buffer_word [16];
  logic [4:0]  keep_slot;
  logic [4:0]  buffer_used;

  for (genvar slot = 0; slot < 16; slot++) begin : g_buffer
    logic        slot_write;
    logic        slot_clk;
    logic [31:0] slot_data;

    assign slot_write = word_advance && buffer_write && (write_slot[3:0] == 4'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= word_data;
    end

    assign buffer_word[slot] = slot_data;
  end

  // The oldest slot still needed is the word before the one being read out, the oldest queued
  // minicell, the one in stage 2, or the open entry from its CID on. The next minicell starts
  // at the earliest in the last word of the one being read out.
  always_comb begin
    if (emit_state == EMIT_SEND) begin
      keep_slot = emit_slot - 5'd1;
    end else if (queue_count != 2'd0) begin
      keep_slot = queue_slot[queue_head];
    end else if (stage_valid && stage_end) begin
      keep_slot = stage_slot;
    end else if (payload_live && !parse_stop && (!parse_head || (parse_position == 2'd2))) begin
      keep_slot = head_slot;
    end else begin
      keep_slot = write_slot;
    end
  end

  assign buffer_used = write_slot - keep_slot;

  // registered, with one slot of margin for the write of the present cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_room <= 1'b1;
    end else begin
      buffer_room <= (buffer_used < 5'd15);
    end
  end

  // MINICELL OUTPUT
  logic [31:0] emit_previous;
  logic [3:0]  emit_words;
  logic        emit_first;
  logic [31:0] emit_read;
  logic [55:0] emit_pair;
  logic [31:0] emit_shifted;
  logic [31:0] emit_masked;
  logic [1:0]  emit_lane;
  logic [5:0]  emit_length;
  logic [5:0]  emit_conn;
  logic        emit_step;
  logic        emit_last;
  logic [1:0]  tail_bytes;

  assign emit_read   = buffer_word[emit_slot[3:0]];
  assign emit_lane   = queue_lane[queue_head];
  assign emit_length = queue_length[queue_head];
  assign emit_conn   = queue_conn[queue_head];
  assign emit_pair   = {emit_previous, emit_read[31:8]};
  assign emit_step   = (emit_state == EMIT_SEND) && (!mc_valid || mc_ready);
  assign emit_last   = (emit_words == 4'd1);
  assign pop         = emit_step && emit_last;
  assign tail_bytes  = emit_length[1:0];

  always_comb begin
    case (emit_lane)
      2'd0:    emit_shifted = emit_pair[55:24];
      2'd1:    emit_shifted = emit_pair[47:16];
      2'd2:    emit_shifted = emit_pair[39:8];
      default: emit_shifted = emit_pair[31:0];
    endcase
    emit_masked = emit_shifted;
    if (emit_last) begin
      case (tail_bytes)
        2'd1:    emit_masked[23:0] = 24'd0;
        2'd2:    emit_masked[15:0] = 16'd0;
        2'd3:    emit_masked[7:0]  = 8'd0;
        default: emit_masked = emit_shifted;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_state    <= EMIT_IDLE;
      emit_slot     <= 5'd0;
      emit_previous <= 32'd0;
      emit_words    <= 4'd0;
      emit_first    <= 1'b0;
    end else begin
      case (emit_state)
        EMIT_IDLE: begin
          emit_slot <= queue_slot[queue_head];
          if (queue_count != 2'd0) begin
            emit_state <= EMIT_LOAD;
          end
        end
        EMIT_LOAD: begin
          emit_previous <= emit_read;
          emit_slot     <= emit_slot + 5'd1;
          emit_words    <= 4'((emit_length + 6'd3) >> 2);
          emit_first    <= 1'b1;
          emit_state    <= EMIT_SEND;
        end
        default: begin
          if (emit_step) begin
            emit_previous <= emit_read;
            emit_slot     <= emit_slot + 5'd1;
            emit_words    <= emit_words - 4'd1;
            emit_first    <= 1'b0;
            if (emit_last) begin
              emit_slot <= queue_slot[!queue_head];
              if (queue_count == 2'd2) begin
                emit_state <= EMIT_LOAD;
              end else begin
                emit_state <= EMIT_IDLE;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_valid <= 1'b0;
      mc_data  <= 32'd0;
      mc_first <= 1'b0;
      mc_last  <= 1'b0;
      mc_len   <= 6'd0;
      mc_conn  <= 6'd0;
    end else if (emit_step) begin
      mc_valid <= 1'b1;
      mc_data  <= emit_masked;
      mc_first <= emit_first;
      mc_last  <= emit_last;
      mc_len   <= emit_length;
      mc_conn  <= emit_conn;
    end else if (mc_ready) begin
      mc_valid <= 1'b0;
    end
  end

  // COUNTERS
  // Events are registered before the shared incrementer. Packet events come from a header word
  // and are held one cycle more. Stage 2 then holds that header word, so no two counters move in
  // one cycle.
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] event_now;
  logic                dropped_late;
  logic                missed_late;
  logic [15:0]         counter_selected;
  logic [15:0]         counter_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_late <= 1'b0;
      missed_late  <= 1'b0;
    end else begin
      dropped_late <= count_dropped;
      missed_late  <= count_missed;
    end
  end

  assign event_now[PKT_DROPPED]   = dropped_late;
  assign event_now[PORT_MISSES]   = missed_late;
  assign event_now[BAD_ENTRY]     = stage_live
                                 && (stage_conn_bad || (stage_next_bad && !header_error));
  assign event_now[HDR_ERRORS]    = stage_live && header_error;
  assign event_now[CUT_MINICELLS] = stage_live && stage_cut && !header_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= '0;
    end else begin
      counter_event <= event_now;
    end
  end

  always_comb begin
    counter_selected = 16'd0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_selected = counter_selected | (counter_event[index] ? counter[index] : 16'd0);
    end
  end

  assign counter_next = counter_selected + 16'd1;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[index] && (count != 16'hFFFF)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 16'd0;
      end else begin
        count <= counter_next;
      end
    end

    assign counter[index] = count;
  end

  // CONFIGURATION ACCESS
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if ((cfg_addr[11:6] == 6'd0) && (cfg_addr[5:0] < 6'(BUNDLES))) begin
      read_value = table_entry;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (cfg_addr == (12'h100 + 12'(index))) begin
        read_value = {16'd0, counter[index]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= cfg_valid;
      cfg_rdata <= (cfg_valid && !cfg_write) ? read_value : 32'd0;
    end
  end

endmodule
