// Sends the words of the packet egress FIFO as 16-bit beats on the MAC port.
module pkt_tx (
  input  logic        clk,
  input  logic        rst_n,

  // FIFO read side
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic        rd_sop,
  input  logic        rd_eop,
  input  logic [2:0]  rd_nbytes,
  input  logic        rd_xrst,

  // packet port
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [15:0] pkt_out_data,
  output logic        pkt_out_sop,
  output logic        pkt_out_eop,
  output logic        pkt_out_odd
);

  logic        word_open;            // the FIFO words are inside a packet
  logic        take_word;
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_sop;
  logic        next_eop;
  logic [2:0]  next_nbytes;
  logic        cur_valid;
  logic [31:0] cur_data;
  logic        cur_sop;
  logic        cur_eop;
  logic [2:0]  cur_nbytes;
  logic        cur_high_sent;
  logic        cur_cut;              // the next beat ends a packet cut by a crossing reset
  logic        port_open;            // a packet has started on the port and not ended
  logic        port_free;
  logic [15:0] beat_data;
  logic        beat_word_end;
  logic        beat_one_byte;
  logic        beat_cut;
  logic        beat_packet_end;
  logic        beat_ready;
  logic        send;
  logic        cur_done;
  logic        cur_load;

  // NEXT WORD
  // Words are read into a register of their own, so pkt_out_ready never reaches
  // the FIFO read logic. Words outside a packet are dropped until a sop.
  assign rd_ready  = ~next_valid;
  assign take_word = rd_valid & rd_ready & ~rd_xrst & (rd_sop | word_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_open   <= 1'b0;
      next_valid  <= 1'b0;
      next_data   <= 32'd0;
      next_sop    <= 1'b0;
      next_eop    <= 1'b0;
      next_nbytes <= 3'd4;
    end else if (rd_xrst) begin
      word_open  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (take_word) begin
        word_open   <= ~rd_eop;
        next_valid  <= 1'b1;
        next_data   <= rd_data;
        next_sop    <= rd_sop;
        next_eop    <= rd_eop;
        next_nbytes <= rd_nbytes;
      end else if (cur_load) begin
        next_valid <= 1'b0;
      end
    end
  end

  // BEAT SELECTION
  // A beat goes to the port only when the beat after it is held here or the beat
  // ends its packet, so a crossing reset can always close an open packet.
  assign port_free = ~pkt_out_valid | pkt_out_ready;
  assign beat_cut  = cur_cut | rd_xrst;

  always_comb begin
    if (cur_high_sent) begin
      beat_data     = cur_data[15:0];
      beat_word_end = 1'b1;
      beat_one_byte = cur_eop & (cur_nbytes == 3'd3);
    end else begin
      beat_data     = cur_data[31:16];
      beat_word_end = cur_eop & (cur_nbytes <= 3'd2);
      beat_one_byte = cur_eop & (cur_nbytes == 3'd1);
    end
  end

  assign beat_packet_end = (beat_word_end & cur_eop) | beat_cut
                         | (beat_word_end & next_valid & next_sop);
  assign beat_ready      = cur_valid & (~beat_word_end | cur_eop | beat_cut | next_valid);
  assign send            = port_free & beat_ready & ~(rd_xrst & ~port_open);
  assign cur_done        = send & (beat_word_end | beat_packet_end);
  assign cur_load        = (~cur_valid | cur_done) & next_valid & ~rd_xrst;

  // CURRENT WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid     <= 1'b0;
      cur_data      <= 32'd0;
      cur_sop       <= 1'b0;
      cur_eop       <= 1'b0;
      cur_nbytes    <= 3'd4;
      cur_high_sent <= 1'b0;
      cur_cut       <= 1'b0;
    end else begin
      if (cur_load) begin
        cur_valid     <= 1'b1;
        cur_data      <= next_data;
        cur_sop       <= next_sop;
        cur_eop       <= next_eop;
        cur_nbytes    <= next_nbytes;
        cur_high_sent <= 1'b0;
        cur_cut       <= 1'b0;
      end else if (cur_done) begin
        cur_valid <= 1'b0;
        cur_cut   <= 1'b0;
      end else if (rd_xrst & ~port_open) begin
        cur_valid <= 1'b0;
      end else begin
        if (send) begin
          cur_high_sent <= 1'b1;
        end
        if (rd_xrst) begin
          cur_cut <= 1'b1;
        end
      end
    end
  end

  // PORT REGISTER
  // Only the packet domain reset clears the port, so a beat on the port stays
  // until it is taken even across a crossing reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open     <= 1'b0;
      pkt_out_valid <= 1'b0;
      pkt_out_data  <= 16'd0;
      pkt_out_sop   <= 1'b0;
      pkt_out_eop   <= 1'b0;
      pkt_out_odd   <= 1'b0;
    end else if (port_free) begin
      pkt_out_valid <= send;
      if (send) begin
        port_open    <= ~beat_packet_end;
        pkt_out_data <= beat_data;
        pkt_out_sop  <= cur_sop & ~cur_high_sent;
        pkt_out_eop  <= beat_packet_end;
        pkt_out_odd  <= beat_packet_end & beat_one_byte;
      end
    end
  end

endmodule
