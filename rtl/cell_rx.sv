// Packs the 16-bit cell beats from the ATM-layer port into words for the cell ingress FIFO.
module cell_rx (
  input  logic        clk,
  input  logic        rst_n,

  // cell port
  input  logic        cell_in_valid,
  output logic        cell_in_ready,
  input  logic [15:0] cell_in_data,
  input  logic        cell_in_soc,
  input  logic [5:0]  cell_in_conn,

  // FIFO write side
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  output logic        wr_first,
  output logic [5:0]  wr_conn,
  output logic        wr_abort,
  input  logic [1:0]  wr_slots_used,
  input  logic        wr_xrst
);

  localparam logic [4:0] LAST_BEAT = 5'd25;

  logic        accept;
  logic        port_active;          // a cell is arriving at the port
  logic        port_active_next;
  logic [4:0]  port_beat;            // index of the next beat at the port
  logic [4:0]  port_beat_next;
  logic        port_start;
  logic [1:0]  reserved;             // cells accepted at the port and not yet committed
  logic [2:0]  slots_taken;
  logic        commit;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_soc;
  logic [5:0]  beat_conn;
  logic        build_active;
  logic [4:0]  build_beat;
  logic [15:0] build_high;
  logic [5:0]  build_conn;
  logic        wr_last;

  // PORT TRACKING
  assign accept     = cell_in_valid & cell_in_ready;
  assign port_start = accept & cell_in_soc & ~port_active;
  assign commit     = wr_valid & wr_ready & wr_last;

  always_comb begin
    port_active_next = port_active;
    port_beat_next   = port_beat;
    if (accept) begin
      if (cell_in_soc) begin
        port_active_next = 1'b1;
        port_beat_next   = 5'd1;
      end else if (port_active) begin
        port_beat_next = port_beat + 5'd1;
        if (port_beat == LAST_BEAT) begin
          port_active_next = 1'b0;
        end
      end
    end
  end

  // A new cell is admitted only when a slot is left for it beside the committed
  // slots and the cells still on their way to the FIFO. A cell cut short by a new
  // soc hands its reservation to the new cell.
  assign slots_taken = {1'b0, wr_slots_used} + {1'b0, reserved};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_active   <= 1'b0;
      port_beat     <= 5'd0;
      reserved      <= 2'd0;
      cell_in_ready <= 1'b0;
    end else if (wr_xrst) begin
      port_active   <= 1'b0;
      port_beat     <= 5'd0;
      reserved      <= 2'd0;
      cell_in_ready <= 1'b0;
    end else begin
      port_active   <= port_active_next;
      port_beat     <= port_beat_next;
      reserved      <= reserved + {1'b0, port_start} - {1'b0, commit};
      cell_in_ready <= port_active_next | (slots_taken < 3'd2);
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= 16'd0;
      beat_soc   <= 1'b0;
      beat_conn  <= 6'd0;
    end else begin
      beat_valid <= accept & ~wr_xrst;
      if (accept) begin
        beat_data <= cell_in_data;
        beat_soc  <= cell_in_soc;
        beat_conn <= cell_in_conn;
      end
    end
  end

  // WORD ASSEMBLY
  // The word goes to the FIFO from the beat register without a register of its own, so a
  // cell commits one cycle after its last beat and the slot count behind cell_in_ready
  // is one cycle more current.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_active <= 1'b0;
      build_beat   <= 5'd0;
      build_high   <= 16'd0;
      build_conn   <= 6'd0;
    end else if (wr_xrst) begin
      build_active <= 1'b0;
      build_beat   <= 5'd0;
    end else if (beat_valid) begin
      if (beat_soc) begin
        build_active <= 1'b1;
        build_beat   <= 5'd1;
        build_high   <= beat_data;
        build_conn   <= beat_conn;
      end else if (build_active) begin
        build_beat <= build_beat + 5'd1;
        if (build_beat == LAST_BEAT) begin
          build_active <= 1'b0;
        end
        if (!build_beat[0]) begin
          build_high <= beat_data;
        end
      end
    end
  end

  assign wr_valid = beat_valid & ~beat_soc & build_active & build_beat[0] & ~wr_xrst;
  assign wr_data  = {build_high, beat_data};
  assign wr_first = (build_beat == 5'd1);
  assign wr_conn  = build_conn;
  assign wr_last  = (build_beat == LAST_BEAT);
  assign wr_abort = beat_valid & beat_soc & build_active & ~wr_xrst;

endmodule
