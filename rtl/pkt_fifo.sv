// Asynchronous packet word FIFO of 32 entries with Gray-coded pointers.
module pkt_fifo (
  input  logic        scan_en,

  // write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        wr_sop,
  input  logic        wr_eop,
  input  logic [2:0]  wr_nbytes,
  output logic [5:0]  wr_level,
  output logic        wr_xrst,

  // read side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [31:0] rd_data,
  output logic        rd_sop,
  output logic        rd_eop,
  output logic [2:0]  rd_nbytes,
  output logic        rd_xrst
);

  localparam int DEPTH = 32;
  localparam int AW    = 5;
  localparam int EW    = 36;       // sop, eop, nbytes - 1, data

  logic          wr_xing_req;
  logic          wr_xing_ack;
  logic          rd_xing_req;
  logic          rd_xing_ack;
  logic          wr_far_held;
  logic          rd_far_held;
  logic [AW:0]   wr_ptr;
  logic [AW:0]   wr_ptr_next;
  logic [AW:0]   wr_ptr_gray;
  logic [AW:0]   rd_ptr_gray_sync;
  logic [AW:0]   rd_ptr_sync;
  logic          wr_fire;
  logic [EW-1:0] wr_entry;
  logic [AW:0]   rd_ptr;
  logic [AW:0]   rd_ptr_next;
  logic [AW:0]   rd_ptr_gray;
  logic [AW:0]   wr_ptr_gray_sync;
  logic          rd_advance;
  logic [EW-1:0] rd_entry;
  logic [EW-1:0] entry_data [DEPTH];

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
    .WIDTH (AW + 1)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_gray_sync)
  );

  always_comb begin
    rd_ptr_sync[AW] = rd_ptr_gray_sync[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      rd_ptr_sync[i] = rd_ptr_sync[i + 1] ^ rd_ptr_gray_sync[i];
    end
  end

  assign wr_level    = wr_ptr - rd_ptr_sync;
  assign wr_ready    = ~wr_xrst & ~wr_level[AW];
  assign wr_fire     = wr_valid & wr_ready;
  assign wr_ptr_next = wr_ptr + 1'b1;
  assign wr_entry    = {wr_sop, wr_eop, 2'(wr_nbytes - 3'd1), wr_data};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
    end else if (wr_xrst) begin
      wr_ptr <= '0;
    end else if (wr_fire) begin
      wr_ptr <= wr_ptr_next;
    end
  end

  // The Gray pointer keeps its value through this side's reset and is cleared
  // only while the far side is held in its crossing reset. An earlier clear
  // would reach the far side as a multi-bit jump that it reads as new data.
  always_ff @(posedge wr_clk) begin
    if (wr_xrst) begin
      if (wr_far_held) begin
        wr_ptr_gray <= '0;
      end
    end else if (wr_fire) begin
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // STORAGE
  // Each entry has its own clock gate, so the entries need no load multiplexer.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic          entry_enable;
    logic          entry_clk;
    logic [EW-1:0] entry_word;

    assign entry_enable = wr_fire & (wr_ptr[AW-1:0] == AW'(entry));

    clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= wr_entry;
    end

    assign entry_data[entry] = entry_word;
  end

  // READ POINTER
  sync_bit #(
    .WIDTH (AW + 1)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_gray_sync)
  );

  assign rd_advance  = ~rd_xrst & (rd_ptr_gray != wr_ptr_gray_sync) & (~rd_valid | rd_ready);
  assign rd_ptr_next = rd_ptr + 1'b1;
  assign rd_entry    = entry_data[rd_ptr[AW-1:0]];

  // OUTPUT REGISTER
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr    <= '0;
      rd_valid  <= 1'b0;
      rd_data   <= 32'd0;
      rd_sop    <= 1'b0;
      rd_eop    <= 1'b0;
      rd_nbytes <= 3'd4;
    end else if (rd_xrst) begin
      rd_ptr   <= '0;
      rd_valid <= 1'b0;
    end else if (rd_advance) begin
      rd_ptr    <= rd_ptr_next;
      rd_valid  <= 1'b1;
      rd_data   <= rd_entry[31:0];
      rd_sop    <= rd_entry[35];
      rd_eop    <= rd_entry[34];
      rd_nbytes <= {1'b0, rd_entry[33:32]} + 3'd1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_xrst) begin
      if (rd_far_held) begin
        rd_ptr_gray <= '0;
      end
    end else if (rd_advance) begin
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

endmodule
