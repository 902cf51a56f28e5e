// Register ring node with a fixed-latency pass-through and the request crossing to the core.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,

  // access request to the core, held while cfg_req is high
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack_in,
  input  logic [31:0] cfg_rdata_in,

  // crossing reset
  input  logic        far_xing_req_in,
  input  logic        far_xing_ack_in,
  output logic        xing_req,
  output logic        xing_ack
);

  localparam int STAGES = 16;

  localparam logic [7:0] NODE_ADDRESS  = 8'h01;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] STATUS_DONE   = 8'h01;
  localparam logic [7:0] STATUS_RESET  = 8'h02;
  localparam logic [7:0] STATUS_BUSY   = 8'h03;

  // Cycles from a core access's decision until the frame's status byte has left stage 15. B8
  // enters stage 1 five cycles after B3 (one after B7) and passes 14 more stages.
  localparam logic [4:0] READ_WINDOW   = 5'd19;
  localparam logic [4:0] WRITE_WINDOW  = 5'd15;

  localparam logic [1:0] TAG_NONE      = 2'd0;
  localparam logic [1:0] TAG_DATA      = 2'd1;
  localparam logic [1:0] TAG_STATUS    = 2'd2;

  logic [STAGES-1:1] pipe_valid;
  logic [STAGES-1:1] pipe_sof;
  logic [7:0]        pipe_data [1:STAGES-1];
  logic [1:0]        pipe_tag [1:STAGES-1];
  logic              xrst;
  logic              ack_sync;
  logic              frame_live;
  logic [3:0]        frame_last;
  logic              in_frame;
  logic [3:0]        byte_index;
  logic              frame_read;
  logic              frame_write;
  logic              frame_ours;
  logic [7:0]        frame_addr_high;
  logic [15:0]       frame_addr;
  logic [23:0]       frame_wdata;          // B4 to B6
  logic              frame_read_done;      // this frame's core read was performed
  logic              frame_write_taken;    // this frame's core write passed its decision
  logic              frame_local;          // this frame's ring-local access was performed
  logic [1:0]        frame_local_rdata;    // its read data, bits [1:0]; the other bits read 0
  logic              frame_refused;
  logic [7:0]        frame_status;
  logic [15:0]       decide_addr;
  logic              decide_local;
  logic              read_decide;
  logic              write_decide;
  logic              read_start;
  logic              write_start;
  logic              local_write;
  logic [31:0]       decide_wdata;
  logic              busy;
  logic              refuse_busy;
  logic              refuse_reset;
  logic [1:0]        stage_tag;
  logic [7:0]        stage_data;
  logic [4:0]        window;
  logic              rec_read;
  logic              rec_done;
  logic              rec_abort;
  logic              rec_substitute;
  logic [1:0]        rec_lane;
  logic [31:0]       rec_rdata;
  logic              lane_use;
  logic [7:0]        lane_data;
  logic              status_sticky;
  logic [1:0]        ring_status;          // the live bits of RING_STATUS

  // CROSSING
  /* verilator lint_off PINCONNECTEMPTY */
  xing_reset u_xing (
    .clk        (clk),
    .rst_n      (rst_n),
    .far_req_in (far_xing_req_in),
    .far_ack_in (far_xing_ack_in),
    .req_out    (xing_req),
    .ack_out    (xing_ack),
    .xrst       (xrst),
    .far_held   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_bit #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_ack_in),
    .q     (ack_sync)
  );

  // FRAME DECODE
  // every byte decoded in stage 1, the input register
  assign in_frame   = pipe_valid[1] & (pipe_sof[1] | (frame_live & (frame_last < 4'd8)));
  assign byte_index = pipe_sof[1] ? 4'd0 : frame_last + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_live      <= 1'b0;
      frame_last      <= 4'd0;
      frame_read      <= 1'b0;
      frame_write     <= 1'b0;
      frame_ours      <= 1'b0;
      frame_addr_high <= 8'd0;
      frame_addr      <= 16'd0;
      frame_wdata     <= 24'd0;
    end else begin
      frame_live <= in_frame;
      if (in_frame) begin
        frame_last <= byte_index;
        case (byte_index)
          4'd0: begin
            frame_read  <= (pipe_data[1] == OP_READ);
            frame_write <= (pipe_data[1] == OP_WRITE);
          end
          4'd1: frame_ours <= (pipe_data[1] == NODE_ADDRESS);
          4'd2: frame_addr_high <= pipe_data[1];
          4'd3: frame_addr <= {frame_addr_high, pipe_data[1]};
          4'd4: frame_wdata[23:16] <= pipe_data[1];
          4'd5: frame_wdata[15:8] <= pipe_data[1];
          4'd6: frame_wdata[7:0] <= pipe_data[1];
          default: ;
        endcase
      end
    end
  end

  // DECISIONS
  // A read is decided on B3 and a write on B7. A frame cut short after its
  // decision is still performed, and only the bytes that arrived leave the node.
  // Only core accesses are refused, and only they keep the node busy. A ring-local
  // access is performed at its decision and answered at stage 2.
  assign busy         = cfg_req | ack_sync | (window != 5'd0);
  assign read_decide  = in_frame & (byte_index == 4'd3) & frame_read & frame_ours;
  assign write_decide = in_frame & (byte_index == 4'd7) & frame_write & frame_ours;
  assign decide_addr  = read_decide ? {frame_addr_high, pipe_data[1]} : frame_addr;
  assign decide_wdata = {frame_wdata, pipe_data[1]};
  assign decide_local = (decide_addr[15:12] == 4'hF);
  assign refuse_busy  = ~decide_local & busy;
  assign refuse_reset = ~decide_local & ~busy & xrst;
  assign read_start   = read_decide & ~decide_local & ~refuse_busy & ~refuse_reset;
  assign write_start  = write_decide & ~decide_local & ~refuse_busy & ~refuse_reset;
  assign local_write  = write_decide & decide_local;
  assign ring_status  = {xrst, status_sticky};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read_done   <= 1'b0;
      frame_write_taken <= 1'b0;
      frame_local       <= 1'b0;
      frame_local_rdata <= 2'd0;
      frame_refused     <= 1'b0;
      frame_status      <= STATUS_BUSY;
    end else if (in_frame & (byte_index == 4'd0)) begin
      frame_read_done   <= 1'b0;
      frame_write_taken <= 1'b0;
      frame_local       <= 1'b0;
      frame_refused     <= 1'b0;
    end else if (read_decide | write_decide) begin
      frame_read_done   <= read_start;
      frame_write_taken <= write_start;
      frame_local       <= decide_local;
      frame_local_rdata <= (decide_addr[11:0] == 12'd0) ? ring_status : 2'd0;
      frame_refused     <= refuse_busy | refuse_reset;
      frame_status      <= refuse_busy ? STATUS_BUSY : STATUS_RESET;
    end
  end

  // ACCESS RECORD AND REQUEST
  // The record and the window belong to the last core access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req        <= 1'b0;
      window         <= 5'd0;
      rec_read       <= 1'b0;
      rec_done       <= 1'b0;
      rec_abort      <= 1'b0;
      rec_rdata      <= 32'd0;
      status_sticky  <= 1'b1;
    end else begin
      if (window != 5'd0) begin
        window <= window - 5'd1;
      end

      // a core read starts at its decision
      if (read_start) begin
        window    <= READ_WINDOW;
        rec_read  <= 1'b1;
        rec_abort <= 1'b0;
        rec_done  <= 1'b0;
        cfg_req   <= 1'b1;
      end

      // a core write starts at its decision
      if (write_start) begin
        window    <= WRITE_WINDOW;
        rec_read  <= 1'b0;
        rec_abort <= 1'b0;
        rec_done  <= 1'b0;
        cfg_req   <= 1'b1;
      end

      // answer or abort
      if (cfg_req & xrst) begin
        cfg_req   <= 1'b0;
        rec_abort <= 1'b1;
      end else if (cfg_req & ack_sync) begin
        cfg_req   <= 1'b0;
        rec_done  <= 1'b1;
        rec_rdata <= cfg_rdata_in;
      end

      // ring status register
      if (xrst) begin
        status_sticky <= 1'b1;
      end else if (local_write & (decide_addr == 16'hF000) & decide_wdata[0]) begin
        status_sticky <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // Address and data keep their value through a ring reset, so a core capture
  // that races with the reset still sees one consistent request.
  always_ff @(posedge clk) begin
    if (read_start) begin
      cfg_write <= 1'b0;
      cfg_addr  <= decide_addr;
    end else if (write_start) begin
      cfg_write <= 1'b1;
      cfg_addr  <= decide_addr;
      cfg_wdata <= decide_wdata;
    end
  end

  // STAGE 2 TAGGING
  // A refused frame and a ring-local access get their bytes at once, because they
  // are known before the bytes arrive. A performed core access is marked and filled
  // in at the output.
  always_comb begin
    stage_tag  = TAG_NONE;
    stage_data = pipe_data[1];
    if (in_frame) begin
      if ((byte_index >= 4'd4) & (byte_index <= 4'd7)) begin
        if (frame_read_done) begin
          stage_tag = TAG_DATA;
        end else if (frame_local & frame_read) begin
          stage_data = (byte_index == 4'd7) ? {6'd0, frame_local_rdata} : 8'd0;
        end
      end
      if (byte_index == 4'd8) begin
        if (frame_read_done | frame_write_taken) begin
          stage_tag = TAG_STATUS;
        end else if (frame_local) begin
          stage_data = STATUS_DONE;
        end else if (frame_refused) begin
          stage_data = frame_status;
        end
      end
    end
  end

  // PASS-THROUGH PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_sof   <= '0;
      for (int i = 1; i < STAGES; i++) begin
        pipe_data[i] <= 8'd0;
        pipe_tag[i]  <= TAG_NONE;
      end
    end else begin
      pipe_valid[1] <= ring_in_valid;
      pipe_sof[1]   <= ring_in_sof;
      pipe_data[1]  <= ring_in_data;
      pipe_tag[1]   <= TAG_NONE;
      pipe_valid[2] <= pipe_valid[1];
      pipe_sof[2]   <= pipe_sof[1];
      pipe_data[2]  <= stage_data;
      pipe_tag[2]   <= stage_tag;
      for (int i = 3; i < STAGES; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_sof[i]   <= pipe_sof[i-1];
        pipe_data[i]  <= pipe_data[i-1];
        pipe_tag[i]   <= pipe_tag[i-1];
      end
    end
  end

  // OUTPUT SUBSTITUTION
  // The choice to replace the read data is made on B4 and kept for B5 to B7.
  assign lane_use = (rec_lane == 2'd0) ? (rec_done & ~rec_abort) : rec_substitute;

  always_comb begin
    case (rec_lane)
      2'd0:    lane_data = rec_rdata[31:24];
      2'd1:    lane_data = rec_rdata[23:16];
      2'd2:    lane_data = rec_rdata[15:8];
      default: lane_data = rec_rdata[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_lane       <= 2'd0;
      rec_substitute <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= pipe_valid[STAGES-1];
      ring_out_sof   <= pipe_sof[STAGES-1];
      ring_out_data  <= pipe_data[STAGES-1];
      if (read_start) begin
        rec_lane       <= 2'd0;
        rec_substitute <= 1'b0;
      end else if (pipe_tag[STAGES-1] == TAG_DATA) begin
        rec_lane <= rec_lane + 2'd1;
        if (rec_lane == 2'd0) begin
          rec_substitute <= lane_use;
        end
      end
      if (pipe_tag[STAGES-1] == TAG_DATA) begin
        if (lane_use) begin
          ring_out_data <= lane_data;
        end
      end else if (pipe_tag[STAGES-1] == TAG_STATUS) begin
        if (rec_read ? rec_substitute : ~rec_abort) begin
          ring_out_data <= STATUS_DONE;
        end else begin
          ring_out_data <= STATUS_RESET;
        end
      end
    end
  end

endmodule
