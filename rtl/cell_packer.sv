// Cell packer with per-connection partial cells, STF, CU timers and cell send.
module cell_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic        scan_en,

  // minicells from the matcher
  input  logic        mc_valid,
  output logic        mc_ready,
  input  logic [31:0] mc_data,
  input  logic        mc_first,
  input  logic        mc_last,
  input  logic [5:0]  mc_len,
  input  logic [5:0]  mc_conn,

  // partial-cell store
  output logic        pcs_p0_en,
  output logic        pcs_p0_we,
  output logic [3:0]  pcs_p0_wmask,
  output logic [9:0]  pcs_p0_addr,
  output logic [31:0] pcs_p0_wdata,
  input  logic [31:0] pcs_p0_rdata,
  output logic        pcs_p1_en,
  output logic [9:0]  pcs_p1_addr,
  input  logic [31:0] pcs_p1_rdata,

  // cell egress FIFO write side
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic [5:0]  out_conn,
  input  logic        out_xrst,

  // configuration
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam int COUNTERS     = 3;
  localparam int CELLS_OUT    = 0;
  localparam int CELLS_PADDED = 1;
  localparam int MC_DROPPED   = 2;

  localparam logic [3:0] HEADER_WORD = 4'd12;
  localparam logic [3:0] STAMP_WORD  = 4'd13;

  // CONFIGURATION REQUEST
  // Every access is registered and performed in the next cycle. The data path holds in
  // that cycle, so a PACK_CFG write never meets a state update of the same connection.
  logic        cfg_pending;
  logic        cfg_pending_write;
  logic [11:0] cfg_pending_addr;
  logic [31:0] cfg_pending_wdata;
  logic        cfg_pack;
  logic        cfg_timeout;
  logic        cfg_header;
  logic        cfg_counter;
  logic        pack_write;
  logic        header_access;
  logic [5:0]  cfg_conn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending       <= 1'b0;
      cfg_pending_write <= 1'b0;
      cfg_pending_addr  <= 12'd0;
      cfg_pending_wdata <= 32'd0;
    end else begin
      cfg_pending <= cfg_valid;
      if (cfg_valid) begin
        cfg_pending_write <= cfg_write;
        cfg_pending_addr  <= cfg_addr;
        cfg_pending_wdata <= cfg_wdata;
      end
    end
  end

  assign cfg_conn      = cfg_pending_addr[5:0];
  assign cfg_pack      = (cfg_pending_addr[11:6] == 6'h00);
  assign cfg_timeout   = (cfg_pending_addr == 12'h100);
  assign cfg_header    = (cfg_pending_addr[11:6] == 6'h08);
  assign cfg_counter   = (cfg_pending_addr[11:2] == 10'h0C0) && (cfg_pending_addr[1:0] != 2'd3);
  assign pack_write    = cfg_pending && cfg_pending_write && cfg_pack;
  assign header_access = cfg_pending && cfg_header;

  // TIMER BASE
  logic [15:0] tick_count;
  logic [15:0] cu_timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
      cu_timeout <= 16'd200;
    end else begin
      if (tick) begin
        tick_count <= tick_count + 16'd1;
      end
      if (cfg_pending && cfg_pending_write && cfg_timeout) begin
        cu_timeout <= cfg_pending_wdata[15:0];
      end
    end
  end

  // PER-CONNECTION STATE
  // The byte count, SN, armed bit and bank of a connection change together through one port,
  // so each connection's group sits behind its own clock gate. The CU timer's start tick is
  // kept in the store (word 13) with the CU_TIMEOUT in force at that tick, so a later write of
  // CU_TIMEOUT leaves a running timer alone.
  logic [63:0] conn_enable;
  logic [63:0] conn_sn;
  logic [63:0] conn_armed;
  logic [63:0] conn_bank;
  logic [5:0]  conn_fill [64];

  logic        state_write;       // data path stores a new byte count
  logic [5:0]  state_conn;
  logic [5:0]  state_fill;
  logic        state_sn;
  logic        state_bank;
  logic        group_write;
  logic [5:0]  group_conn;
  logic [5:0]  group_fill;
  logic        group_sn;
  logic        arm_valid;         // stamp write pending, first byte in an empty cell
  logic [5:0]  arm_conn;

  assign group_write = pack_write || state_write;
  assign group_conn  = pack_write ? cfg_conn : state_conn;
  assign group_fill  = pack_write ? 6'd0 : state_fill;
  assign group_sn    = pack_write ? 1'b0 : state_sn;

  for (genvar conn = 0; conn < 64; conn++) begin : g_conn
    logic       group_clk;
    logic [5:0] fill;
    logic       sn;
    logic       armed;
    logic       bank;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write && (group_conn == 6'(conn))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill  <= 6'd0;
        sn    <= 1'b0;
        armed <= 1'b0;
        bank  <= 1'b0;
      end else begin
        fill  <= group_fill;
        sn    <= group_sn;
        armed <= (group_fill != 6'd0);
        bank  <= pack_write ? bank : state_bank;
      end
    end

    assign conn_fill[conn]  = fill;
    assign conn_sn[conn]    = sn;
    assign conn_armed[conn] = armed;
    assign conn_bank[conn]  = bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_enable <= 64'd0;
    end else if (pack_write) begin
      conn_enable[cfg_conn] <= cfg_pending_wdata[31];
    end
  end

  // CU TIMER SCAN
  // Armed connections are visited in turn and their stamps read on port 1 in cycles the
  // send engine leaves free. An arm of the same connection while a read or a request is
  // in flight makes it void, because the stamp read may be the old one.
  //
  // The scan goes on while a timer waits for the engine. Each expiry it finds is queued once,
  // so timers are taken in the order the scan found them, at most one round after they ran out.
  // An arm of a queued connection means its cell filled, so its entry is passed over.
  localparam int EXPIRY_DEPTH = 64;
  localparam int EXPIRY_BITS  = $clog2(EXPIRY_DEPTH);

  logic [5:0]  scan_index;
  logic        scan_read;
  logic        scan_result;
  logic [5:0]  scan_result_conn;
  logic        scan_age_valid;
  logic [5:0]  scan_age_conn;
  logic [15:0] scan_age;
  logic [15:0] scan_timeout;
  logic        timer_valid;
  logic [5:0]  timer_conn;
  logic        timer_take;
  logic        send_read;
  logic        send_copy_word;    // send read served by the copy buffer, port 1 free

  logic [63:0]            timer_queued;        // expiry found and not yet taken
  logic [5:0]             expiry_conn [EXPIRY_DEPTH];
  logic [EXPIRY_BITS-1:0] expiry_head;
  logic [EXPIRY_BITS-1:0] expiry_tail;
  logic [EXPIRY_BITS:0]   expiry_count;
  logic                   expiry_found;
  logic                   expiry_direct;       // straight into the empty latch
  logic                   expiry_push;
  logic                   expiry_pop;
  logic [5:0]             expiry_next;
  logic                   expiry_live;
  logic                   timer_clear;

  assign scan_read = (!send_read || send_copy_word) && conn_armed[scan_index]
                  && !(arm_valid && (arm_conn == scan_index));

  assign expiry_found  = scan_age_valid && !(arm_valid && (arm_conn == scan_age_conn))
                      && (scan_age >= scan_timeout) && !timer_queued[scan_age_conn];
  assign expiry_direct = expiry_found && !timer_valid && (expiry_count == '0);
  assign expiry_push   = expiry_found && !expiry_direct
                      && (expiry_count != (EXPIRY_BITS+1)'(EXPIRY_DEPTH));
  assign expiry_pop    = !timer_valid && (expiry_count != '0);
  assign expiry_next   = expiry_conn[expiry_head];
  assign expiry_live   = timer_queued[expiry_next] && !(arm_valid && (arm_conn == expiry_next));
  assign timer_clear   = timer_take || (arm_valid && (arm_conn == timer_conn));

  // the connection that the latch holds in the next cycle
  logic [5:0] timer_conn_next;

  assign timer_conn_next = timer_valid   ? timer_conn
                         : expiry_pop    ? expiry_next
                         : expiry_direct ? scan_age_conn
                                         : timer_conn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index     <= 6'd0;
      scan_age_valid <= 1'b0;
      scan_age_conn  <= 6'd0;
      scan_age       <= 16'd0;
      scan_timeout   <= 16'd0;
      timer_valid    <= 1'b0;
      timer_conn     <= 6'd0;
      timer_queued   <= 64'd0;
      expiry_head    <= '0;
      expiry_tail    <= '0;
      expiry_count   <= '0;
    end else begin
      if (scan_read || !conn_armed[scan_index]) begin
        scan_index <= scan_index + 6'd1;
      end

      scan_age_valid <= scan_result && !(arm_valid && (arm_conn == scan_result_conn));
      scan_age_conn  <= scan_result_conn;
      scan_age       <= tick_count - pcs_p1_rdata[15:0];
      scan_timeout   <= pcs_p1_rdata[31:16];

      if (timer_valid) begin
        if (timer_clear) begin
          timer_valid <= 1'b0;
        end
      end else if (expiry_pop) begin
        timer_valid <= expiry_live;
      end else if (expiry_direct) begin
        timer_valid <= 1'b1;
      end
      timer_conn <= timer_conn_next;

      if (expiry_push || expiry_direct) begin
        timer_queued[scan_age_conn] <= 1'b1;
      end
      if (timer_take) begin
        timer_queued[timer_conn] <= 1'b0;
      end
      if (arm_valid) begin
        timer_queued[arm_conn] <= 1'b0;
      end

      if (expiry_push) begin
        expiry_tail <= expiry_tail + 1'b1;
      end
      if (expiry_pop) begin
        expiry_head <= expiry_head + 1'b1;
      end
      expiry_count <= expiry_count + (EXPIRY_BITS+1)'(expiry_push) - (EXPIRY_BITS+1)'(expiry_pop);
    end
  end

  for (genvar entry = 0; entry < EXPIRY_DEPTH; entry++) begin : g_expiry
    logic       entry_clk;
    logic [5:0] conn;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (expiry_push && (expiry_tail == EXPIRY_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // written before read, no reset
    always_ff @(posedge entry_clk) begin
      conn <= scan_age_conn;
    end

    assign expiry_conn[entry] = conn;
  end

  // SEND ENGINE STATE
  localparam int PENDING_DEPTH = 8;

  logic        send_busy;
  logic [5:0]  send_conn;
  logic [5:0]  send_fill;
  logic        send_bank;
  logic        send_padded;
  logic [3:0]  send_reads;        // reads sent, header first
  logic        send_start;        // cell handed over, full or padded
  logic [5:0]  start_conn;
  logic        engine_start;
  logic [5:0]  engine_conn;
  logic [5:0]  engine_fill;
  logic        engine_bank;
  logic        engine_padded;
  logic [3:0]  send_word;
  logic        send_done;

  logic [PENDING_DEPTH-1:0] pending_valid;       // full cells waiting, oldest at 0
  logic [5:0]               pending_conn [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0] pending_bank;
  logic [PENDING_DEPTH-1:0] kept_bank;
  logic                     take_bank;
  logic                     timer_waits;         // timer_conn has a full cell pending
  logic                     timer_waits_next;
  logic [PENDING_DEPTH-1:0] pending_match;
  logic [PENDING_DEPTH-1:0] timer_match;         // pending cell of the expired connection
  logic [PENDING_DEPTH-1:0] take_select;
  logic                     pending_push;
  logic                     pending_take;
  logic [PENDING_DEPTH-1:0] pending_shift;       // entry takes the one above it
  logic [PENDING_DEPTH-1:0] kept_valid;
  logic [5:0]               kept_conn [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0] push_place;
  logic [5:0]               take_conn;
  logic                     arrival_waits;
  logic                     current_waits;       // full cell of current_conn still pending

  // COPY BUFFER STATE
  localparam int COPY_BUFFERS = 2;
  localparam int COPY_WORDS   = 10;              // store words 2 to 11

  logic [COPY_BUFFERS-1:0]  copy_busy;           // holds copy_conn's earlier cell until it is sent
  logic [COPY_BUFFERS-1:0]  copy_newest;         // no later cell of copy_conn is full
  logic [5:0]               copy_conn [COPY_BUFFERS];
  logic [3:0]               copy_reads [COPY_BUFFERS];
  logic [COPY_BUFFERS-1:0]  copy_hit;            // holds current_conn's listed cell
  logic [COPY_BUFFERS-1:0]  copy_open;           // copy still being read
  logic [COPY_BUFFERS-1:0]  copy_covers;         // store word already copied, free to write
  logic                     copy_start;
  logic                     copy_free;           // buffer that a copy starts in
  logic                     copy_read;
  logic                     copy_source;         // buffer that a copy read fills
  logic [PENDING_DEPTH-1:0] copy_match;          // listed cells held in a buffer
  logic [PENDING_DEPTH-1:0] copy_oldest;
  logic                     send_copied;         // send takes copied words from a buffer
  logic                     send_buffer;
  logic [3:0]               send_copy_reads;

  // DATA PATH
  typedef enum logic [1:0] {
    PATH_IDLE,
    PATH_RUN,
    PATH_DROP
  } path_state_t;

  path_state_t path_state;
  logic [5:0]  current_conn;
  logic [5:0]  current_fill;      // payload bytes after the STF
  logic        current_sn;
  logic        current_bank;      // store words of cell words 0 and 1
  logic [5:0]  current_osf;       // continuation bytes at the start of the cell
  logic [5:0]  current_rest;      // minicell bytes still to place
  logic [1:0]  current_offset;    // bytes of the input word already placed

  logic [5:0]  load_conn;
  logic        load_enable;
  logic [5:0]  load_fill;
  logic        load_sn;
  logic        load_bank;
  logic        load_armed;
  logic        path_hold;

  assign path_hold = cfg_pending;

  // A send starts only if the egress crossing was out of reset in the cycle before, and the
  // registered copy keeps the input off the 64-way read. A send that starts as the reset
  // arrives is abandoned like one in progress.
  logic egress_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_reset_seen <= 1'b1;
    end else begin
      egress_reset_seen <= out_xrst;
    end
  end

  // shared 64-way read for load and timer take
  // A free engine takes an expired timer first, while the data path is idle or packs a minicell
  // of another connection. The take writes the timer's connection state, so a chunk waits for
  // that cycle. A minicell of the timer's own connection is finished first.
  assign timer_take  = ((path_state == PATH_IDLE)
                        || ((path_state == PATH_RUN) && (current_conn != timer_conn)))
                    && !path_hold && timer_valid && !timer_waits && !send_busy
                    && !egress_reset_seen;
  assign load_conn   = timer_take ? timer_conn : mc_conn;
  assign load_enable = conn_enable[load_conn];
  assign load_fill   = conn_fill[load_conn];
  assign load_sn     = conn_sn[load_conn];
  assign load_bank   = conn_bank[load_conn];
  assign load_armed  = conn_armed[load_conn];

  logic [5:0]  position;
  logic [1:0]  lane;
  logic [3:0]  store_word;
  logic        head_word;         // cell word 0 or 1
  logic [3:0]  store_address;
  logic [2:0]  word_left;
  logic [2:0]  available;
  logic [2:0]  room;
  logic [2:0]  chunk;
  logic [5:0]  fill_after;
  logic        cell_full;
  logic        interlock;
  logic        chunk_go;
  logic        word_done;
  logic        minicell_done;
  logic [1:0]  shift;
  logic [31:0] rotated;
  logic [3:0]  chunk_mask;
  logic [7:0]  stf;

  assign position   = current_fill + 6'd1;
  assign lane       = position[1:0];
  assign store_word = position[5:2];
  assign head_word  = (store_word[3:1] == 3'd0);
  assign word_left  = 3'd4 - 3'(current_offset);
  assign available  = (current_rest < 6'(word_left)) ? current_rest[2:0] : word_left;
  assign room       = 3'd4 - 3'(lane);
  assign chunk      = (available < room) ? available : room;
  assign fill_after = current_fill + 6'(chunk);
  assign cell_full  = (fill_after == 6'd47);

  // Consecutive cells of a connection keep cell words 0 and 1 in alternate store words (0 and 1,
  // or 14 and 15), so the start of a cell never waits for the cell before it. A write into
  // words 2 to 11 waits until the earlier cell of the connection has been read there, whether
  // that cell is being sent or still pending, or copied into a copy buffer. The chunk that
  // fills the cell also waits until the copied cell is being sent with its head words read, so
  // that a connection never has two cells pending and its next head words are free.
  assign store_address = {(head_word && current_bank) ? 3'b111 : store_word[3:1], store_word[0]};
  for (genvar buffer = 0; buffer < COPY_BUFFERS; buffer++) begin : g_copy_covers
    assign copy_hit[buffer]    = copy_busy[buffer] && copy_newest[buffer]
                              && (copy_conn[buffer] == current_conn);
    assign copy_covers[buffer] = copy_hit[buffer]
                              && (5'(store_word) < (5'(copy_reads[buffer]) + 5'd2))
                              && (!cell_full || (send_copied && (send_buffer == 1'(buffer))
                                                 && (send_reads >= 4'd3)));
  end

  assign interlock     = !head_word && (copy_covers == '0)
                      && (current_waits
                          || (send_busy && (send_conn == current_conn)
                              && (5'(send_reads) < (5'(store_word) + 5'd2))));

  // A chunk that fills a cell also waits for room in the pending list and for the egress
  // crossing to be out of reset.
  assign chunk_go      = (path_state == PATH_RUN) && !path_hold && !arm_valid && mc_valid
                      && !timer_take && !interlock
                      && !(cell_full && (pending_valid[PENDING_DEPTH-1] || egress_reset_seen));
  assign word_done     = (3'(current_offset) + chunk == 3'd4) || (6'(chunk) == current_rest);
  assign minicell_done = (6'(chunk) == current_rest);

  // input byte current_offset onto the lane of the next free position
  assign shift = current_offset - lane;

  always_comb begin
    case (shift)
      2'd0:    rotated = mc_data;
      2'd1:    rotated = {mc_data[23:0], mc_data[31:24]};
      2'd2:    rotated = {mc_data[15:0], mc_data[31:16]};
      default: rotated = {mc_data[7:0], mc_data[31:8]};
    endcase
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      chunk_mask[3 - index] = (3'(index) >= 3'(lane)) && (3'(index) < (3'(lane) + chunk));
    end
  end

  // STF with odd parity over the whole byte
  assign stf = {current_osf, current_sn, ~^{current_osf, current_sn}};

  // cell handed over, a full one to the pending list or a padded one to the send engine
  assign send_start = (chunk_go && cell_full) || (timer_take && load_armed);
  assign start_conn = timer_take ? timer_conn : current_conn;

  assign state_write = chunk_go || (timer_take && load_armed);
  assign state_conn  = timer_take ? timer_conn : current_conn;
  assign state_fill  = (timer_take || cell_full) ? 6'd0 : fill_after;
  assign state_sn    = timer_take ? !load_sn : (current_sn ^ cell_full);
  assign state_bank  = timer_take ? !load_bank : (current_bank ^ cell_full);

  always_comb begin
    mc_ready = 1'b0;
    case (path_state)
      PATH_IDLE: mc_ready = !path_hold && !timer_take && mc_valid && !mc_first;
      PATH_RUN:  mc_ready = chunk_go && word_done;
      default:   mc_ready = !path_hold;
    endcase
  end

  logic count_drop;

  assign count_drop = (path_state == PATH_IDLE) && !path_hold && !timer_take
                   && mc_valid && mc_first && !load_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_state     <= PATH_IDLE;
      current_conn   <= 6'd0;
      current_fill   <= 6'd0;
      current_sn     <= 1'b0;
      current_bank   <= 1'b0;
      current_osf    <= 6'd0;
      current_rest   <= 6'd0;
      current_offset <= 2'd0;
      arm_valid      <= 1'b0;
      arm_conn       <= 6'd0;
      current_waits  <= 1'b0;
    end else begin
      if (chunk_go && (current_fill == 6'd0)) begin
        arm_valid <= 1'b1;
        arm_conn  <= current_conn;
      end else if (!header_access) begin
        arm_valid <= 1'b0;
      end

      // Registered to keep the list compare off chunk_go. In PATH_RUN the path waits on its own
      // entry, which only a take of that entry clears.
      if (path_state == PATH_IDLE) begin
        current_waits <= arrival_waits;
      end else if (pending_push) begin
        current_waits <= 1'b1;
      end else if (pending_take && ((take_select & pending_match) != '0)) begin
        current_waits <= 1'b0;
      end

      case (path_state)
        PATH_IDLE: begin
          if (!path_hold && !timer_take && mc_valid && mc_first) begin
            current_conn   <= mc_conn;
            current_fill   <= load_fill;
            current_sn     <= load_sn;
            current_bank   <= load_bank;
            current_osf    <= 6'd0;
            current_rest   <= mc_len;
            current_offset <= 2'd0;
            path_state     <= load_enable ? PATH_RUN : PATH_DROP;
          end
        end
        PATH_RUN: begin
          if (pack_write && (cfg_conn == current_conn)) begin
            path_state <= PATH_DROP;
          end else if (chunk_go) begin
            current_rest   <= current_rest - 6'(chunk);
            current_offset <= current_offset + chunk[1:0];
            if (cell_full) begin
              current_fill <= 6'd0;
              current_sn   <= !current_sn;
              current_bank <= !current_bank;
              current_osf  <= current_rest - 6'(chunk);
            end else begin
              current_fill <= fill_after;
            end
            if (minicell_done) begin
              path_state <= PATH_IDLE;
            end
          end
        end
        default: begin
          if (mc_ready && mc_valid && mc_last) begin
            path_state <= PATH_IDLE;
          end
        end
      endcase
    end
  end

  // STORE PORT 0
  // Data path writes, ATM header writes and reads from the ring share one registered port.
  logic [2:0]  header_read_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcs_p0_en    <= 1'b0;
      pcs_p0_we    <= 1'b0;
      pcs_p0_wmask <= 4'd0;
      pcs_p0_addr  <= 10'd0;
      pcs_p0_wdata <= 32'd0;
    end else if (header_access) begin
      pcs_p0_en    <= 1'b1;
      pcs_p0_we    <= cfg_pending_write;
      pcs_p0_wmask <= 4'b1111;
      pcs_p0_addr  <= {cfg_conn, HEADER_WORD};
      pcs_p0_wdata <= cfg_pending_wdata;
    end else if (arm_valid) begin
      pcs_p0_en    <= 1'b1;
      pcs_p0_we    <= 1'b1;
      pcs_p0_wmask <= 4'b1111;
      pcs_p0_addr  <= {arm_conn, STAMP_WORD};
      pcs_p0_wdata <= {cu_timeout, tick_count};
    end else if (chunk_go) begin
      pcs_p0_en    <= 1'b1;
      pcs_p0_we    <= 1'b1;
      pcs_p0_wmask <= chunk_mask | ((current_fill == 6'd0) ? 4'b1000 : 4'b0000);
      pcs_p0_addr  <= {current_conn, store_address};
      pcs_p0_wdata <= (current_fill == 6'd0) ? {stf, rotated[23:0]} : rotated;
    end else if (copy_read) begin
      pcs_p0_en    <= 1'b1;
      pcs_p0_we    <= 1'b0;
      pcs_p0_addr  <= {copy_conn[copy_source], copy_reads[copy_source] + 4'd2};
    end else begin
      pcs_p0_en <= 1'b0;
      pcs_p0_we <= 1'b0;
    end
  end

  // SEND ENGINE
  // Port 1 carries the send reads and, in the cycles left over, the stamp reads of the timer
  // scan. A full cell stays in the store with an entry in the pending list until the engine
  // takes it, so the data path goes on packing, the next cell of the same connection included,
  // while the egress FIFO drains. A free engine takes a timer expiry first, then the pending cell
  // of the expired connection, then the pending cell that the data path waits on, then the
  // oldest copied cell, then the oldest entry. A connection has at most one pending cell and its
  // padded cell waits for it, so its own cells leave in order.
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  logic [31:0]            queue_data   [QUEUE_DEPTH];
  logic [5:0]             queue_conn   [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_first;
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_padded;
  logic [QUEUE_BITS-1:0]  queue_head;
  logic [QUEUE_BITS-1:0]  queue_tail;
  logic [QUEUE_BITS:0]    queue_count;
  logic                   queue_open;     // the head cell is partly in the FIFO
  logic                   queue_drop;     // rest of a cell cut by an egress reset
  logic                   head_valid;     // output register
  logic                   head_last;
  logic                   head_padded;
  logic                   head_load;
  logic [1:0]             inflight;
  logic                   pop;
  logic                   discard;
  logic                   leave;
  logic [2:0]             read_send;
  logic [2:0]             read_scan;
  logic [2:0]             read_void;
  logic [3:0]             read_tag [3];
  logic [5:0]             scan_tag [3];
  logic                   push;
  logic [3:0]             push_tag;
  logic [31:0]            push_data;

  assign pop       = out_valid && out_ready;
  assign discard   = queue_drop && head_valid;
  assign leave     = pop || discard;
  assign head_load = (queue_count != '0) && (!head_valid || leave);
  assign send_read = send_busy && (send_reads != 4'd13) && !header_access
                  && ((queue_count + (QUEUE_BITS+1)'(inflight)) < (QUEUE_BITS+1)'(QUEUE_DEPTH));
  assign push      = read_send[2];
  assign push_tag  = read_tag[2];

  assign scan_result      = read_scan[2] && !read_void[2];
  assign scan_result_conn = scan_tag[2];

  // COPY BUFFER
  // The engine holds its cell for most of a cell time, because the egress paces its reads. When
  // the data path waits on a listed cell meanwhile, that cell's words 2 to 11 are read on port 0,
  // which the waiting data path leaves free, into a free copy buffer, and the data path may write
  // each word once it is copied. The send of a copied cell takes the copied words from its
  // buffer. Two buffers are needed, because the data path can meet a second listed cell before
  // the first copied one is sent.
  logic [2:0] copy_read_delay;
  logic [3:0] copy_tag [3];
  logic [2:0] copy_tag_buffer;

  for (genvar buffer = 0; buffer < COPY_BUFFERS; buffer++) begin : g_copy_open
    assign copy_open[buffer] = copy_busy[buffer] && (copy_reads[buffer] != 4'(COPY_WORDS))
                            && !(send_copied && (send_buffer == 1'(buffer)));
  end

  assign copy_free   = copy_busy[0];
  assign copy_start  = (copy_busy != '1) && (copy_hit == '0) && (path_state == PATH_RUN)
                    && current_waits && !head_word && send_busy;
  assign copy_source = !copy_open[0];
  assign copy_read   = (copy_open != '0) && !header_access && !arm_valid && !chunk_go;

  // A send read of a copied word leaves the store alone, because the data path may be writing
  // that word in the same cycle.
  assign send_copy_reads = copy_reads[send_buffer];
  assign send_copy_word  = send_copied && (send_reads >= 4'd3)
                        && ((send_reads - 4'd3) < send_copy_reads);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy       <= '0;
      copy_newest     <= '0;
      copy_read_delay <= 3'd0;
      copy_tag_buffer <= 3'd0;
      for (int buffer = 0; buffer < COPY_BUFFERS; buffer++) begin
        copy_conn[buffer]  <= 6'd0;
        copy_reads[buffer] <= 4'd0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        copy_tag[stage] <= 4'd0;
      end
    end else begin
      for (int buffer = 0; buffer < COPY_BUFFERS; buffer++) begin
        // The next cell of the connection may fill while the copied one is being sent, and the
        // copy must then stop covering the store words of the cell after it.
        if (pending_push && (start_conn == copy_conn[buffer])) begin
          copy_newest[buffer] <= 1'b0;
        end
        if (copy_read && (copy_source == 1'(buffer))) begin
          copy_reads[buffer] <= copy_reads[buffer] + 4'd1;
        end

        if (copy_start && (copy_free == 1'(buffer))) begin
          copy_busy[buffer]   <= 1'b1;
          copy_newest[buffer] <= 1'b1;
          copy_conn[buffer]   <= current_conn;
          copy_reads[buffer]  <= 4'd0;
        end else if (send_done && send_copied && (send_buffer == 1'(buffer))) begin
          copy_busy[buffer] <= 1'b0;
        end
      end

      copy_read_delay <= {copy_read_delay[1:0], copy_read};
      copy_tag_buffer <= {copy_tag_buffer[1:0], copy_source};
      copy_tag[0]     <= copy_reads[copy_source];
      copy_tag[1]     <= copy_tag[0];
      copy_tag[2]     <= copy_tag[1];
    end
  end

  logic [31:0] copy_data [COPY_BUFFERS][COPY_WORDS];

  for (genvar buffer = 0; buffer < COPY_BUFFERS; buffer++) begin : g_copy
    for (genvar word = 0; word < COPY_WORDS; word++) begin : g_word
      logic        word_clk;
      logic [31:0] data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (copy_read_delay[2] && (copy_tag_buffer[2] == 1'(buffer))
                      && (copy_tag[2] == 4'(word))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      // written before read, no reset
      always_ff @(posedge word_clk) begin
        data <= pcs_p0_rdata;
      end

      assign copy_data[buffer][word] = data;
    end
  end

  // Copied words replace the store's, which the data path may have written since. Bytes after
  // the cell's fill go out as zero padding.
  always_comb begin
    push_data = pcs_p1_rdata;
    if (send_copied && (push_tag >= 4'd3) && ((push_tag - 4'd3) < send_copy_reads)) begin
      push_data = copy_data[send_buffer][push_tag - 4'd3];
    end
    if (push_tag != 4'd0) begin
      for (int index = 0; index < 4; index++) begin
        if ((6'(push_tag - 4'd1) * 6'd4 + 6'(index)) > send_fill) begin
          push_data[31 - 8 * index -: 8] = 8'd0;
        end
      end
    end
  end

  // PENDING LIST
  assign pending_push = send_start && !timer_take;
  assign pending_take = pending_valid[0] && !send_busy && !timer_take && !egress_reset_seen;

  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_pending_match
    assign pending_match[entry] = pending_valid[entry] && (pending_conn[entry] == current_conn);
  end

  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_timer_match
    assign timer_match[entry] = pending_valid[entry] && (pending_conn[entry] == timer_conn);
  end

  for (genvar entry = 0; entry < PENDING_DEPTH; entry++) begin : g_copy_match
    assign copy_match[entry] = pending_valid[entry]
                            && ((copy_busy[0] && copy_newest[0] && (pending_conn[entry] == copy_conn[0]))
                                || (copy_busy[1] && copy_newest[1]
                                    && (pending_conn[entry] == copy_conn[1])));
  end

  assign copy_oldest = copy_match & (~copy_match + PENDING_DEPTH'(1));

  assign take_select = (timer_valid && (timer_match != '0))        ? timer_match
                     : ((path_state == PATH_RUN) && current_waits) ? pending_match
                     : (copy_match != '0)                          ? copy_oldest
                                                                   : PENDING_DEPTH'(1);

  always_comb begin
    take_conn     = 6'd0;
    take_bank     = 1'b0;
    arrival_waits = 1'b0;
    for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
      take_conn     = take_conn | (take_select[entry] ? pending_conn[entry] : 6'd0);
      take_bank     = take_bank | (take_select[entry] & pending_bank[entry]);
      arrival_waits = arrival_waits
                   || (pending_valid[entry] && !(pending_take && take_select[entry])
                       && (pending_conn[entry] == mc_conn));
    end
  end

  // The taken entry leaves and those above it move down, so index 0 stays the oldest.
  assign pending_shift = pending_take ? ~(take_select - PENDING_DEPTH'(1)) : '0;

  always_comb begin
    kept_valid = (pending_valid & ~pending_shift)
               | ({1'b0, pending_valid[PENDING_DEPTH-1:1]} & pending_shift);
    for (int entry = 0; entry < PENDING_DEPTH - 1; entry++) begin
      kept_conn[entry] = pending_shift[entry] ? pending_conn[entry + 1] : pending_conn[entry];
    end
    kept_conn[PENDING_DEPTH-1] = pending_conn[PENDING_DEPTH-1];
    kept_bank = (pending_bank & ~pending_shift)
              | ({1'b0, pending_bank[PENDING_DEPTH-1:1]} & pending_shift);
    push_place = {PENDING_DEPTH{pending_push}} & ~kept_valid
               & {kept_valid[PENDING_DEPTH-2:0], 1'b1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_bank  <= '0;
      timer_waits   <= 1'b0;
      for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
        pending_conn[entry] <= 6'd0;
      end
    end else begin
      pending_valid <= kept_valid | push_place;
      pending_bank  <= (kept_bank & ~push_place) | ({PENDING_DEPTH{current_bank}} & push_place);
      for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
        pending_conn[entry] <= push_place[entry] ? start_conn : kept_conn[entry];
      end

      timer_waits <= timer_waits_next;
    end
  end

  // A padded cell of a connection leaves only after its pending full cell. The flag is
  // registered to keep the list compare off the timer take, and it is formed from the list and
  // the latched connection of the next cycle, so it is the list's match with timer_conn in every
  // cycle: in the first cycle of a newly latched connection and in the cycle after a take too.
  always_comb begin
    timer_waits_next = pending_push && (start_conn == timer_conn_next);
    for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
      timer_waits_next = timer_waits_next
                      || (pending_valid[entry] && !(pending_take && take_select[entry])
                          && (pending_conn[entry] == timer_conn_next));
    end
  end

  // engine start, from the timer or from the list
  assign engine_start  = pending_take || (timer_take && load_armed);
  assign engine_conn   = pending_take ? take_conn : timer_conn;
  assign engine_fill   = pending_take ? 6'd47 : load_fill;
  assign engine_bank   = pending_take ? take_bank : load_bank;
  assign engine_padded = !pending_take;
  assign send_word     = send_reads - 4'd1;

  // send done with its last word queued
  assign send_done = send_busy && (send_reads == 4'd13) && (inflight == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_busy    <= 1'b0;
      send_conn    <= 6'd0;
      send_fill    <= 6'd0;
      send_bank    <= 1'b0;
      send_padded  <= 1'b0;
      send_copied  <= 1'b0;
      send_buffer  <= 1'b0;
      send_reads   <= 4'd0;
      pcs_p1_en    <= 1'b0;
      pcs_p1_addr  <= 10'd0;
      read_send    <= 3'd0;
      read_scan    <= 3'd0;
      read_void    <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        read_tag[stage] <= 4'd0;
        scan_tag[stage] <= 6'd0;
      end
      inflight <= 2'd0;
    end else begin
      if (engine_start) begin
        send_busy   <= 1'b1;
        send_conn   <= engine_conn;
        send_fill   <= engine_fill;
        send_bank   <= engine_bank;
        send_padded <= engine_padded;
        send_copied <= pending_take
                    && ((copy_busy[0] && copy_newest[0] && (take_conn == copy_conn[0]))
                        || (copy_busy[1] && copy_newest[1] && (take_conn == copy_conn[1])));
        send_buffer <= copy_busy[1] && copy_newest[1] && (take_conn == copy_conn[1]);
        send_reads  <= 4'd0;
      end else begin
        if (send_read) begin
          send_reads <= send_reads + 4'd1;
        end
        if (send_done) begin
          send_busy   <= 1'b0;
          send_copied <= 1'b0;
        end
      end

      pcs_p1_en <= (send_read && !send_copy_word) || scan_read;
      if (send_read && !send_copy_word) begin
        if (send_reads == 4'd0) begin
          pcs_p1_addr <= {send_conn, HEADER_WORD};
        end else begin
          pcs_p1_addr <= {send_conn, ((send_word[3:1] == 3'd0) && send_bank) ? 3'b111
                                                                           : send_word[3:1],
                          send_word[0]};
        end
      end else begin
        pcs_p1_addr <= {scan_index, STAMP_WORD};
      end

      read_send    <= {read_send[1:0], send_read};
      read_scan    <= {read_scan[1:0], scan_read};
      read_tag[0]  <= send_reads;
      read_tag[1]  <= read_tag[0];
      read_tag[2]  <= read_tag[1];
      scan_tag[0]  <= scan_index;
      scan_tag[1]  <= scan_tag[0];
      scan_tag[2]  <= scan_tag[1];
      read_void[0] <= 1'b0;
      for (int stage = 1; stage < 3; stage++) begin
        read_void[stage] <= read_void[stage - 1]
                         || (arm_valid && (arm_conn == scan_tag[stage - 1]));
      end

      inflight <= inflight + 2'(send_read) - 2'(push);
    end
  end

  // OUTPUT QUEUE
  // The queue word at the head waits in an output register, so the FIFO's write side sees
  // flops. An egress reset cuts the cell being written into the FIFO. Its remaining words are
  // dropped here, and whole cells behind it are sent once the crossing is out of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      queue_open  <= 1'b0;
      queue_drop  <= 1'b0;
      head_valid  <= 1'b0;
      head_last   <= 1'b0;
      head_padded <= 1'b0;
      out_data    <= 32'd0;
      out_first   <= 1'b0;
      out_conn    <= 6'd0;
    end else begin
      queue_count <= queue_count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(head_load);
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (head_load) begin
        queue_head  <= queue_head + 1'b1;
        head_valid  <= 1'b1;
        head_last   <= queue_last[queue_head];
        head_padded <= queue_padded[queue_head];
        out_data    <= queue_data[queue_head];
        out_first   <= queue_first[queue_head];
        out_conn    <= queue_conn[queue_head];
      end else if (leave) begin
        head_valid <= 1'b0;
      end
      if (out_xrst && queue_open) begin
        queue_open <= 1'b0;
        queue_drop <= 1'b1;
      end else if (pop) begin
        queue_open <= !head_last;
      end else if (discard && head_last) begin
        queue_drop <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [31:0] data;
    logic [5:0]  conn;
    logic        first;
    logic        last;
    logic        padded;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (queue_tail == QUEUE_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // written before read, no reset
    always_ff @(posedge entry_clk) begin
      data   <= push_data;
      conn   <= send_conn;
      first  <= (push_tag == 4'd0);
      last   <= (push_tag == 4'd12);
      padded <= send_padded;
    end

    assign queue_data[entry]   = data;
    assign queue_conn[entry]   = conn;
    assign queue_first[entry]  = first;
    assign queue_last[entry]   = last;
    assign queue_padded[entry] = padded;
  end

  assign out_valid = head_valid && !queue_drop;

  // COUNTERS
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= '0;
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= 16'd0;
      end
    end else begin
      counter_event[CELLS_OUT]    <= pop && head_last;
      counter_event[CELLS_PADDED] <= pop && head_last && head_padded;
      counter_event[MC_DROPPED]   <= count_drop;
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_event[index] && (counter[index] != 16'hFFFF)) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

  // CONFIGURATION RESPONSE
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (cfg_pack) begin
      read_value = {conn_enable[cfg_conn], 31'd0};
    end else if (cfg_timeout) begin
      read_value = {16'd0, cu_timeout};
    end else if (cfg_counter) begin
      read_value = {16'd0, counter[cfg_pending_addr[1:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_read_delay <= 3'd0;
      cfg_ack           <= 1'b0;
      cfg_rdata         <= 32'd0;
    end else begin
      header_read_delay <= {header_read_delay[1:0], header_access && !cfg_pending_write};
      if (header_read_delay[2]) begin
        cfg_ack   <= 1'b1;
        cfg_rdata <= pcs_p0_rdata;
      end else if (cfg_pending && !(header_access && !cfg_pending_write)) begin
        cfg_ack   <= 1'b1;
        cfg_rdata <= cfg_pending_write ? 32'd0 : read_value;
      end else begin
        cfg_ack   <= 1'b0;
        cfg_rdata <= 32'd0;
      end
    end
  end

endmodule
