// Assembly buffers of the minicell extractor with their write port, save and reload engines.
module extract_assembly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  // parsed word
  input  logic        stage_valid,
  input  logic        stage_first,
  input  logic [31:0] stage_data,
  input  logic        seg_a_valid,
  input  logic [3:0]  seg_a_mask,
  input  logic [5:0]  seg_a_base,
  input  logic        seg_a_complete,
  input  logic        seg_a_discard,
  input  logic [5:0]  seg_a_total,
  input  logic        seg_b_valid,
  input  logic [1:0]  seg_b_lane,
  input  logic        seg_b_complete,
  input  logic [5:0]  stage_conn,     // with the first word only
  input  logic [5:0]  stage_bundle,
  input  logic [1:0]  stage_source,
  input  logic        stage_continue,
  input  logic        old_valid,
  input  logic [5:0]  old_conn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] old_state,      // its total field is recomputed here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        stall,
  // save in flight, taken back by a header of its connection
  input  logic        reclaim,
  output logic        save_active,
  output logic [5:0]  save_conn,
  output logic [31:0] save_state,
  // reload of a stored partial minicell
  input  logic        reload_start,
  input  logic [5:0]  reload_conn,
  input  logic [3:0]  reload_words,
  input  logic        port_busy,
  output logic        reload_read,
  output logic [9:0]  reload_address,
  output logic [3:0]  reload_index,
  input  logic        reload_return,
  input  logic [3:0]  reload_return_index,
  input  logic [31:0] store_rdata,
  // invalidation and the valid bits of the store
  input  logic        kill_valid,
  input  logic [5:0]  kill_conn,
  input  logic [5:0]  valid_index,
  output logic        valid_bit,
  // store port 0
  output logic        store_write,
  output logic [9:0]  store_address,
  output logic [31:0] store_wdata,
  // minicell stream
  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [31:0] mc_data,
  output logic        mc_first,
  output logic        mc_last,
  output logic [5:0]  mc_len,
  output logic [5:0]  mc_conn,
  output logic [5:0]  mc_bundle
);

  localparam logic [2:0] BUFFER_FREE     = 3'd0;
  localparam logic [2:0] BUFFER_ASSEMBLE = 3'd1;   // open minicell of the live connection
  localparam logic [2:0] BUFFER_COMPLETE = 3'd2;   // last bytes still in the write port
  localparam logic [2:0] BUFFER_SEND     = 3'd3;
  localparam logic [2:0] BUFFER_SAVE     = 3'd4;
  localparam logic [2:0] BUFFER_RESERVE  = 3'd5;   // taken back from a save, waits for its cell
  localparam logic [2:0] BUFFER_LOAD     = 3'd6;

  localparam logic [1:0] SOURCE_STORE = 2'd0;
  localparam logic [1:0] SOURCE_LIVE  = 2'd1;
  localparam logic [1:0] SOURCE_SAVE  = 2'd2;

  // BYTE ENABLES AND LANE ROTATION
  // Lane j of the word holds minicell byte base + j.
  function automatic logic [47:0] byte_enables(input logic [5:0] base, input logic [3:0] mask);
    logic [1:0]  rotation;
    logic [15:0] row_low;
    logic [15:0] row_high;
    logic [1:0]  source;
    logic [47:0] enables;
    rotation = base[1:0];
    row_low = 16'd1 << base[5:2];
    row_high = {row_low[14:0], row_low[15]};
    for (int lane = 0; lane < 4; lane++) begin
      source = 2'(lane) - rotation;
      for (int w = 0; w < 12; w++) begin
        if (2'(lane) >= rotation) begin
          enables[4 * w + lane] = mask[source] & row_low[w];
        end else begin
          enables[4 * w + lane] = mask[source] & row_high[w];
        end
      end
    end
    return enables;
  endfunction

  function automatic logic [63:0] one_hot(input logic [5:0] index, input logic enable);
    logic [7:0]  high;
    logic [7:0]  low;
    logic [63:0] decoded;
    high = {7'd0, enable} << index[5:3];
    low = 8'd1 << index[2:0];
    for (int c = 0; c < 64; c++) begin
      decoded[c] = high[c / 8] & low[c % 8];
    end
    return decoded;
  endfunction

  function automatic logic [31:0] rotate_lanes(input logic [31:0] data, input logic [1:0] rotation);
    logic [1:0] source;
    logic [31:0] rotated;
    for (int lane = 0; lane < 4; lane++) begin
      source = 2'(lane) - rotation;
      rotated[31 - 8 * lane -: 8] = data[31 - 8 * source -: 8];
    end
    return rotated;
  endfunction

  // BUFFER STATE
  logic [2:0]  status [2];
  logic [5:0]  tag_length [2];
  logic [5:0]  tag_conn [2];
  logic [5:0]  tag_bundle [2];
  logic [47:0] write_enable [2];
  logic [31:0] write_data [2];
  logic [3:0]  read_index [2];
  logic [31:0] read_data [2];
  logic        cur_valid;
  logic        cur_id;
  logic        rsv_valid;
  logic        rsv_id;
  logic        a_done;
  logic        older;
  logic [5:0]  cell_conn;
  logic [5:0]  cell_bundle;
  logic [5:0]  word_conn;
  logic [5:0]  word_bundle;

  // SAVE ENGINE
  logic        save_has_buffer;
  logic        save_buffer;
  logic [3:0]  save_words;
  logic [3:0]  save_index;
  logic [3:0]  save_read;           // buffer word of the next store word
  logic        save_last;
  logic        save_busy_next;
  logic        save_done;
  logic        cancel_kill;
  logic [5:0]  old_held;
  logic [5:0]  old_total;

  // RELOAD ENGINE
  logic        rl_active;
  logic        rl_has_buffer;
  logic        rl_buffer;
  logic        rl_in_port;          // the last reload word is in the write register
  logic [5:0]  rl_conn;
  logic [3:0]  rl_words;
  logic [3:0]  rl_issued;
  logic [3:0]  rl_returned;
  logic        rl_alloc;

  // VALID BITS
  logic [63:0] valid_bits;
  logic [63:0] valid_clear;
  logic [63:0] valid_set;

  // WORD CONTROL
  logic        free0;
  logic        free1;
  logic        any_free;
  logic        alloc_id;
  logic        old_ok;
  logic        swap;
  logic        wait_reload;
  logic        wait_save;
  logic        phase1;
  logic        word_done;
  logic        b_go;
  logic        cur_in_valid;
  logic        cur_in_id;
  logic        save_start;
  logic        evict_save;
  logic        evict_free;
  logic        reserve_free;
  logic        reload_consume;
  logic        a_write;
  logic        a_port;
  logic        b_port;
  logic        a_to_complete;
  logic        a_to_free;
  logic        a_to_assemble;
  logic [5:0]  b_base;
  logic [3:0]  b_mask;

  // SENDER SIDE
  logic        send0;
  logic        send1;
  logic        ready0;
  logic        ready1;
  logic        head_valid;
  logic        head_id;
  logic [3:0]  send_index;
  logic        release_head;

  assign free0 = status[0] == BUFFER_FREE;
  assign free1 = status[1] == BUFFER_FREE;
  assign any_free = free0 | free1;
  assign alloc_id = ~free0;

  // PHASES OF A WORD
  // Phase 1 settles the cell start and the open minicell, and phase 2 opens the new minicell. A
  // word that waits for a buffer in phase 2 has finished phase 1, so the minicell it completed
  // can be sent and free the buffer it waits for.
  assign old_ok = old_valid & ~(kill_valid & (kill_conn == old_conn));
  assign swap = stage_first & (stage_source != SOURCE_LIVE);
  assign save_last = save_active & (save_index == save_words);
  assign save_busy_next = save_active & ~save_last;
  assign wait_reload = stage_first & (stage_source == SOURCE_STORE) & stage_continue & ~rl_in_port;
  assign wait_save = swap & old_ok & save_busy_next;
  // A crossing reset clears every register a word could change, so it is not needed here.
  assign phase1 = stage_valid & ~a_done & ~wait_reload & ~wait_save;
  assign word_done = stage_valid & (a_done | phase1) & (~seg_b_valid | any_free);
  assign stall = stage_valid & ~word_done;
  assign b_go = word_done & seg_b_valid;

  always_comb begin
    cur_in_valid = cur_valid;
    cur_in_id = cur_id;
    if (stage_first) begin
      case (stage_source)
        SOURCE_LIVE: begin
          cur_in_valid = stage_continue & cur_valid;
        end
        SOURCE_SAVE: begin
          cur_in_valid = stage_continue & rsv_valid;
          cur_in_id = rsv_id;
        end
        default: begin
          cur_in_valid = stage_continue & rl_has_buffer;
          cur_in_id = rl_buffer;
        end
      endcase
    end
  end

  assign save_start = phase1 & swap & old_ok;
  assign evict_save = save_start & cur_valid;
  assign evict_free = phase1 & cur_valid
                    & ((swap & ~old_ok)
                       | (stage_first & (stage_source == SOURCE_LIVE) & ~stage_continue));
  assign reserve_free = phase1 & stage_first & (stage_source == SOURCE_SAVE) & ~stage_continue
                      & rsv_valid;
  assign reload_consume = phase1 & stage_first & (stage_source == SOURCE_STORE) & stage_continue;
  assign a_write = phase1 & cur_in_valid & seg_a_valid;
  assign a_to_complete = a_write & seg_a_complete;
  assign a_to_free = phase1 & cur_in_valid & (~seg_a_valid | seg_a_discard);
  assign a_to_assemble = a_write & ~seg_a_complete & ~seg_a_discard;
  assign b_base = 6'd0 - {4'd0, seg_b_lane};

  // The write port leaves out the waits of the word. A byte written while the word waits is
  // written again when it goes, and a new minicell waiting for phase 1 writes a free buffer,
  // which no one reads, so the port needs none of the stall logic.
  assign a_port = stage_valid & ~a_done & cur_in_valid & seg_a_valid;
  assign b_port = stage_valid & seg_b_valid & any_free;
  assign b_mask = 4'b1111 << seg_b_lane;

  // CELL OF THE WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_conn <= 6'd0;
      cell_bundle <= 6'd0;
    end else if (phase1 & stage_first) begin
      cell_conn <= stage_conn;
      cell_bundle <= stage_bundle;
    end
  end

  assign word_conn = stage_first ? stage_conn : cell_conn;
  assign word_bundle = stage_first ? stage_bundle : cell_bundle;

  // OPEN MINICELL AND RESERVED BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_id <= 1'b0;
      rsv_valid <= 1'b0;
      rsv_id <= 1'b0;
      a_done <= 1'b0;
    end else if (flush) begin
      cur_valid <= 1'b0;
      rsv_valid <= 1'b0;
      a_done <= 1'b0;
    end else begin
      if (phase1) begin
        cur_valid <= a_to_assemble;
        cur_id <= cur_in_id;
      end
      if (b_go) begin
        cur_valid <= ~seg_b_complete;
        cur_id <= alloc_id;
      end
      if (word_done) begin
        a_done <= 1'b0;
      end else if (phase1) begin
        a_done <= 1'b1;
      end
      if (phase1 & stage_first & (stage_source == SOURCE_SAVE)) begin
        rsv_valid <= 1'b0;
      end
      if (reclaim & save_has_buffer) begin
        rsv_valid <= 1'b1;
        rsv_id <= save_buffer;
      end
    end
  end

  // SAVE ENGINE
  // The state word goes first, then the partial minicell from the evicted buffer.
  assign cancel_kill = kill_valid & save_active & (kill_conn == save_conn);
  assign save_done = save_last & ~reclaim & ~cancel_kill;
  assign old_held = old_state[31:26];
  assign old_total = (old_held >= 6'd3) ? old_held + old_state[17:12] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_active <= 1'b0;
      save_conn <= 6'd0;
      save_state <= 32'd0;
      save_has_buffer <= 1'b0;
      save_buffer <= 1'b0;
      save_words <= 4'd0;
      save_index <= 4'd0;
      save_read <= 4'd0;
    end else if (flush) begin
      save_active <= 1'b0;
    end else begin
      if (save_active) begin
        save_index <= save_index + 4'd1;
        save_read <= save_index;
      end
      if (save_last | reclaim | cancel_kill) begin
        save_active <= 1'b0;
      end
      if (save_start) begin
        save_active <= 1'b1;
        save_conn <= old_conn;
        save_state <= {old_held, old_total, old_state[19:0]};
        save_has_buffer <= cur_valid;
        save_buffer <= cur_id;
        save_words <= cur_valid ? 4'((old_held + 6'd3) >> 2) : 4'd0;
        save_index <= 4'd0;
        save_read <= 4'd0;
      end
    end
  end

  assign store_write = save_active;
  assign store_address = {save_conn, save_index};
  assign store_wdata = (save_index == 4'd0) ? save_state : read_data[save_buffer];

  // RELOAD ENGINE
  // While a reload takes its buffer, the only word in the assembly stage is the first word
  // that waits for it, so a new minicell of another word never competes for the buffer.
  assign rl_alloc = rl_active & ~rl_has_buffer & any_free
                  & ~(stage_valid & seg_b_valid & ~stage_first);
  assign reload_read = rl_active & (rl_has_buffer | rl_alloc) & (rl_issued != rl_words)
                     & ~port_busy;
  assign reload_address = {rl_conn, rl_issued + 4'd1};
  assign reload_index = rl_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rl_active <= 1'b0;
      rl_has_buffer <= 1'b0;
      rl_buffer <= 1'b0;
      rl_in_port <= 1'b0;
      rl_conn <= 6'd0;
      rl_words <= 4'd0;
      rl_issued <= 4'd0;
      rl_returned <= 4'd0;
    end else if (flush) begin
      rl_active <= 1'b0;
      rl_has_buffer <= 1'b0;
      rl_in_port <= 1'b0;
    end else if (reload_start) begin
      rl_active <= 1'b1;
      rl_has_buffer <= 1'b0;
      rl_in_port <= 1'b0;
      rl_conn <= reload_conn;
      rl_words <= reload_words;
      rl_issued <= 4'd0;
      rl_returned <= 4'd0;
    end else if (reload_consume) begin
      rl_active <= 1'b0;
      rl_has_buffer <= 1'b0;
      rl_in_port <= 1'b0;
    end else begin
      if (rl_alloc) begin
        rl_has_buffer <= 1'b1;
        rl_buffer <= alloc_id;
      end
      if (reload_read) begin
        rl_issued <= rl_issued + 4'd1;
      end
      if (reload_return) begin
        rl_returned <= rl_returned + 4'd1;
      end
      // The first word may write the buffer once the last reload word is in the write
      // register, because the two writes then land in different cycles.
      if (reload_return & (rl_returned + 4'd1 == rl_words)) begin
        rl_in_port <= 1'b1;
      end
    end
  end

  // VALID BITS
  // A save in flight needs no clear, because a header of its connection takes the save back.
  assign valid_clear = one_hot(kill_conn, kill_valid);
  assign valid_set = one_hot(save_conn, save_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_bits <= 64'd0;
    end else if (flush) begin
      valid_bits <= 64'd0;
    end else begin
      valid_bits <= (valid_bits | valid_set) & ~valid_clear;
    end
  end

  assign valid_bit = valid_bits[valid_index];

  // BUFFER STATUS
  for (genvar b = 0; b < 2; b++) begin : g_status
    logic [2:0] next;

    always_comb begin
      next = status[b];
      if (status[b] == BUFFER_COMPLETE) begin
        next = BUFFER_SEND;
      end
      if (release_head & (head_id == 1'(b))) begin
        next = BUFFER_FREE;
      end
      if ((save_done | cancel_kill) & save_has_buffer & (save_buffer == 1'(b))) begin
        next = BUFFER_FREE;
      end
      if (reclaim & save_has_buffer & (save_buffer == 1'(b))) begin
        next = BUFFER_RESERVE;
      end
      if (rl_alloc & (alloc_id == 1'(b))) begin
        next = BUFFER_LOAD;
      end
      if (evict_save & (cur_id == 1'(b))) begin
        next = BUFFER_SAVE;
      end
      if (evict_free & (cur_id == 1'(b))) begin
        next = BUFFER_FREE;
      end
      if (reserve_free & (rsv_id == 1'(b))) begin
        next = BUFFER_FREE;
      end
      if (a_to_free & (cur_in_id == 1'(b))) begin
        next = BUFFER_FREE;
      end
      if (a_to_assemble & (cur_in_id == 1'(b))) begin
        next = BUFFER_ASSEMBLE;
      end
      if (a_to_complete & (cur_in_id == 1'(b))) begin
        next = BUFFER_COMPLETE;
      end
      if (b_go & (alloc_id == 1'(b))) begin
        next = seg_b_complete ? BUFFER_COMPLETE : BUFFER_ASSEMBLE;
      end
      // A crossing reset drops every partial minicell and keeps the whole ones.
      if (flush & (next != BUFFER_COMPLETE) & (next != BUFFER_SEND)) begin
        next = BUFFER_FREE;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        status[b] <= BUFFER_FREE;
        tag_length[b] <= 6'd0;
        tag_conn[b] <= 6'd0;
        tag_bundle[b] <= 6'd0;
      end else begin
        status[b] <= next;
        if ((a_to_complete & (cur_in_id == 1'(b)))
            | (b_go & seg_b_complete & (alloc_id == 1'(b)))) begin
          tag_length[b] <= (a_to_complete & (cur_in_id == 1'(b))) ? seg_a_total : 6'd4;
          tag_conn[b] <= word_conn;
          tag_bundle[b] <= word_bundle;
        end
      end
    end

    // WRITE PORT
    // A reload word is a write at minicell byte 4w with all lanes. Enables and data are
    // registered, so every clock gate of the buffer is driven by a flop.
    logic        port_enable;
    logic [5:0]  port_base;
    logic [3:0]  port_mask;
    logic [31:0] port_data;

    always_comb begin
      port_enable = 1'b1;
      port_base = b_base;
      port_mask = b_mask;
      port_data = stage_data;
      if (reload_return & (rl_buffer == 1'(b))) begin
        port_base = {reload_return_index, 2'd0};
        port_mask = 4'hF;
        port_data = store_rdata;
      end else if (a_port & (cur_in_id == 1'(b))) begin
        port_base = seg_a_base;
        port_mask = seg_a_mask;
      end else if (!(b_port & (alloc_id == 1'(b)))) begin
        port_enable = 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable[b] <= 48'd0;
        write_data[b] <= 32'd0;
      end else begin
        write_enable[b] <= port_enable ? byte_enables(port_base, port_mask) : 48'd0;
        write_data[b] <= rotate_lanes(port_data, port_base[1:0]);
      end
    end

    assign read_index[b] = (status[b] == BUFFER_SAVE) ? save_read : send_index;

    extract_buffer u_buffer (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (write_enable[b]),
      .write_data   (write_data[b]),
      .read_index   (read_index[b]),
      .read_data    (read_data[b])
    );
  end

  // SEND ORDER
  // A buffer is sent from the cycle after its last bytes were parsed, while they are still
  // in the write register. Only one buffer completes in a cycle, so of a completed and a
  // sending buffer the sending one is older.
  assign send0 = status[0] == BUFFER_SEND;
  assign send1 = status[1] == BUFFER_SEND;
  assign ready0 = send0 | (status[0] == BUFFER_COMPLETE);
  assign ready1 = send1 | (status[1] == BUFFER_COMPLETE);
  assign head_valid = ready0 | ready1;
  assign head_id = (ready0 & ready1) ? ((send0 & send1) ? older : send1) : ready1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
    end else if (status[0] == BUFFER_COMPLETE) begin
      older <= send1;
    end else if (status[1] == BUFFER_COMPLETE) begin
      older <= ~send0;
    end
  end

  extract_sender u_sender (
    .clk          (clk),
    .rst_n        (rst_n),
    .pending      (head_valid),
    .word         (read_data[head_id]),
    .length       (tag_length[head_id]),
    .conn         (tag_conn[head_id]),
    .bundle       (tag_bundle[head_id]),
    .word_index   (send_index),
    .release_head (release_head),
    .mc_valid     (mc_valid),
    .mc_ready     (mc_ready),
    .mc_data      (mc_data),
    .mc_first     (mc_first),
    .mc_last      (mc_last),
    .mc_len       (mc_len),
    .mc_conn      (mc_conn),
    .mc_bundle    (mc_bundle)
  );

endmodule
