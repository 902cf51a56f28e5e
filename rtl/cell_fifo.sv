// Two-cell asynchronous FIFO with a Gray-coded slot pointer on each side.
module cell_fifo (
  input  logic        scan_en,

  // write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        wr_first,
  input  logic [5:0]  wr_conn,
  input  logic        wr_abort,
  output logic [1:0]  wr_slots_used,
  output logic        wr_xrst,

  // read side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_first,
  output logic [5:0]  rd_conn,
  output logic [3:0]  rd_word,
  output logic        rd_xrst
);

  localparam int SLOTS = 2;
  localparam int WORDS = 13;
  localparam logic [3:0] LAST_WORD = 4'(WORDS - 1);

  logic        wr_xing_req;
  logic        wr_xing_ack;
  logic        rd_xing_req;
  logic        rd_xing_ack;
  logic        wr_far_held;
  logic        rd_far_held;
  logic [1:0]  wr_ptr;           // committed slots, binary
  logic [1:0]  wr_ptr_next;
  logic [1:0]  wr_ptr_gray;
  logic [3:0]  wr_pos;           // next word of the slot being written
  logic [1:0]  rd_ptr_gray_sync;
  logic [1:0]  rd_ptr_sync;
  logic        wr_fire;
  logic        wr_start;
  logic        wr_continue;
  logic        wr_commit;
  logic [3:0]  wr_row;
  logic [31:0] row_data [SLOTS][WORDS];
  logic [5:0]  slot_conn [SLOTS];
  logic [1:0]  rd_ptr;           // released slots, binary
  logic [1:0]  rd_ptr_next;
  logic [1:0]  rd_ptr_gray;
  logic [3:0]  rd_pos;
  logic [1:0]  wr_ptr_gray_sync;
  logic        slot_ready;
  logic        rd_advance;

  // CROSSING RESET
  xing_reset u_wr_xing (
    .clk        (wr_clk),
    .rst_n      (wr_rst_n),
    .far_req_in (rd_xing_req),
    .far_ack_in (rd_xing_ack),
    .req_out    (wr_xing_req),
    .ack_out    (wr_xing_ack),
    .xrst       (wr_xrst),
    .far_held   (wr_far_held)
  );

  xing_reset u_rd_xing (
    .clk        (rd_clk),
    .rst_n      (rd_rst_n),
    .far_req_in (wr_xing_req),
    .far_ack_in (wr_xing_ack),
    .req_out    (rd_xing_req),
    .ack_out    (rd_xing_ack),
    .xrst       (rd_xrst),
    .far_held   (rd_far_held)
  );

  // WRITE POINTER
  sync_bit #(
    .WIDTH (2)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_gray_sync)
  );

  assign rd_ptr_sync   = {rd_ptr_gray_sync[1], rd_ptr_gray_sync[1] ^ rd_ptr_gray_sync[0]};
  assign wr_slots_used = wr_ptr - rd_ptr_sync;
  assign wr_ready      = ~wr_xrst & (wr_slots_used != 2'd2);
  assign wr_fire       = wr_valid & wr_ready;

  // A word with the first flag always starts the slot again, and words before
  // the first one are accepted and dropped, so a slot only ever holds whole cells.
  assign wr_start    = wr_fire & wr_first;
  assign wr_continue = wr_fire & ~wr_first & ~wr_abort & (wr_pos != 4'd0);
  assign wr_commit   = wr_continue & (wr_pos == LAST_WORD);
  assign wr_row      = wr_first ? 4'd0 : wr_pos;
  assign wr_ptr_next = wr_ptr + 2'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= 2'd0;
      wr_pos <= 4'd0;
    end else if (wr_xrst) begin
      wr_ptr <= 2'd0;
      wr_pos <= 4'd0;
    end else begin
      if (wr_start) begin
        wr_pos <= 4'd1;
      end else if (wr_commit) begin
        wr_pos <= 4'd0;
        wr_ptr <= wr_ptr_next;
      end else if (wr_continue) begin
        wr_pos <= wr_pos + 4'd1;
      end else if (wr_abort) begin
        wr_pos <= 4'd0;
      end
    end
  end

  // The Gray pointer keeps its value through this side's reset and is cleared
  // only while the far side is held in its crossing reset. An earlier clear
  // would reach the far side as a multi-bit jump that it reads as new data.
  always_ff @(posedge wr_clk) begin
    if (wr_xrst) begin
      if (wr_far_held) begin
        wr_ptr_gray <= 2'd0;
      end
    end else if (wr_commit) begin
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // STORAGE
  // Each word row has its own clock gate, so the rows need no load multiplexer.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      logic        row_enable;
      logic        row_clk;
      logic [31:0] row_word;

      assign row_enable = (wr_start | wr_continue) & (wr_ptr[0] == 1'(slot)) & (wr_row == 4'(word));

      clock_gate u_row_gate (
        .clk         (wr_clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_word <= wr_data;
      end

      assign row_data[slot][word] = row_word;

      if (word == 0) begin : g_conn
        logic [5:0] row_conn;

        always_ff @(posedge row_clk) begin
          row_conn <= wr_conn;
        end

        assign slot_conn[slot] = row_conn;
      end
    end
  end

  // READ POINTER
  sync_bit #(
    .WIDTH (2)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_gray_sync)
  );

  assign slot_ready  = (rd_ptr_gray != wr_ptr_gray_sync);
  assign rd_advance  = ~rd_xrst & slot_ready & (~rd_valid | rd_ready);
  assign rd_ptr_next = rd_ptr + 2'd1;

  // OUTPUT REGISTER
  // The slot is released as its last word moves into the output register.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr   <= 2'd0;
      rd_pos   <= 4'd0;
      rd_valid <= 1'b0;
      rd_data  <= 32'd0;
      rd_first <= 1'b0;
      rd_conn  <= 6'd0;
      rd_word  <= 4'd0;
    end else if (rd_xrst) begin
      rd_ptr   <= 2'd0;
      rd_pos   <= 4'd0;
      rd_valid <= 1'b0;
    end else if (rd_advance) begin
      rd_valid <= 1'b1;
      rd_data  <= row_data[rd_ptr[0]][rd_pos];
      rd_first <= (rd_pos == 4'd0);
      rd_conn  <= slot_conn[rd_ptr[0]];
      rd_word  <= rd_pos;
      if (rd_pos == LAST_WORD) begin
        rd_pos <= 4'd0;
        rd_ptr <= rd_ptr_next;
      end else begin
        rd_pos <= rd_pos + 4'd1;
      end
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_xrst) begin
      if (rd_far_held) begin
        rd_ptr_gray <= 2'd0;
      end
    end else if (rd_advance & (rd_pos == LAST_WORD)) begin
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

endmodule
