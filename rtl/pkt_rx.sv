// Packs the 16-bit packet beats from the MAC port into words for the packet ingress FIFO.
module pkt_rx (
  input  logic        clk,
  input  logic        rst_n,

  // packet port
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [15:0] pkt_in_data,
  input  logic        pkt_in_sop,
  input  logic        pkt_in_eop,
  input  logic        pkt_in_odd,

  // FIFO write side
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  output logic        wr_sop,
  output logic        wr_eop,
  output logic [2:0]  wr_nbytes,
  input  logic [5:0]  wr_level,
  input  logic        wr_xrst
);

  // Entries kept free for the words still on their way when ready drops: the
  // output register, the pending word, the input register and two more beats.
  localparam int SLACK = 6;
  localparam logic [5:0] READY_LEVEL = 6'(32 - SLACK);

  logic        accept;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_sop;
  logic        beat_eop;
  logic        beat_odd;
  logic        pend_valid;     // a word of the open packet is held back
  logic        pend_full;      // the pending word takes no further beat
  logic        pend_final;     // the pending word ends its packet
  logic        pend_sop;
  logic [31:0] pend_data;
  logic [2:0]  pend_nbytes;
  logic        out_free;
  logic        emit;
  logic        emit_eop;
  logic [2:0]  emit_nbytes;

  // PORT
  assign accept = pkt_in_valid & pkt_in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_in_ready <= 1'b0;
      beat_valid   <= 1'b0;
      beat_data    <= 16'd0;
      beat_sop     <= 1'b0;
      beat_eop     <= 1'b0;
      beat_odd     <= 1'b0;
    end else begin
      pkt_in_ready <= ~wr_xrst & (wr_level <= READY_LEVEL);
      beat_valid   <= accept & ~wr_xrst;
      if (accept) begin
        beat_data <= pkt_in_data;
        beat_sop  <= pkt_in_sop;
        beat_eop  <= pkt_in_eop;
        beat_odd  <= pkt_in_odd;
      end
    end
  end

  // HOLDBACK
  // The pending word goes to the FIFO only when the following beat shows whether
  // it ends the packet. A sop inside a packet closes the old packet with the
  // pending word, so the reader sees a short packet rather than a joined one.
  assign out_free = ~wr_valid | wr_ready;

  always_comb begin
    emit        = 1'b0;
    emit_eop    = 1'b0;
    emit_nbytes = 3'd4;
    if (pend_valid) begin
      if (pend_final) begin
        emit        = 1'b1;
        emit_eop    = 1'b1;
        emit_nbytes = pend_nbytes;
      end else if (beat_valid & beat_sop) begin
        emit        = 1'b1;
        emit_eop    = 1'b1;
        emit_nbytes = pend_full ? 3'd4 : 3'd2;
      end else if (beat_valid & pend_full) begin
        emit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid  <= 1'b0;
      pend_full   <= 1'b0;
      pend_final  <= 1'b0;
      pend_sop    <= 1'b0;
      pend_data   <= 32'd0;
      pend_nbytes <= 3'd4;
      wr_valid    <= 1'b0;
      wr_data     <= 32'd0;
      wr_sop      <= 1'b0;
      wr_eop      <= 1'b0;
      wr_nbytes   <= 3'd4;
    end else if (wr_xrst) begin
      pend_valid <= 1'b0;
      wr_valid   <= 1'b0;
    end else if (out_free) begin
      // output register
      wr_valid <= emit;
      if (emit) begin
        wr_data   <= pend_data;
        wr_sop    <= pend_sop;
        wr_eop    <= emit_eop;
        wr_nbytes <= emit_nbytes;
      end

      // pending word
      if (emit) begin
        pend_valid <= 1'b0;
      end
      if (beat_valid) begin
        if (beat_sop) begin
          pend_valid  <= 1'b1;
          pend_full   <= beat_eop;
          pend_final  <= beat_eop;
          pend_sop    <= 1'b1;
          pend_data   <= {beat_data, 16'd0};
          pend_nbytes <= beat_odd ? 3'd1 : 3'd2;
        end else if (pend_valid & ~pend_final) begin
          if (pend_full) begin
            pend_valid  <= 1'b1;
            pend_full   <= beat_eop;
            pend_final  <= beat_eop;
            pend_sop    <= 1'b0;
            pend_data   <= {beat_data, 16'd0};
            pend_nbytes <= beat_odd ? 3'd1 : 3'd2;
          end else begin
            pend_full         <= 1'b1;
            pend_final        <= beat_eop;
            pend_data[15:0]   <= beat_data;
            pend_nbytes       <= beat_odd ? 3'd3 : 3'd4;
          end
        end
      end
    end
  end

endmodule
