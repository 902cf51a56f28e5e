// Sends the cells of the cell egress FIFO as 26 beats on the ATM-layer port.
module cell_tx (
  input  logic        clk,
  input  logic        rst_n,

  // FIFO read side
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic        rd_first,
  input  logic [5:0]  rd_conn,
  input  logic        rd_xrst,

  // cell port
  output logic        cell_out_valid,
  input  logic        cell_out_ready,
  output logic [15:0] cell_out_data,
  output logic        cell_out_soc,
  output logic [5:0]  cell_out_conn
);

  logic        aligned;              // the word stream is at or past a first word
  logic        next_valid;
  logic [31:0] next_data;
  logic        next_first;
  logic [5:0]  next_conn;
  logic        low_valid;
  logic [15:0] low_data;
  logic        port_free;
  logic        take_word;

  // NEXT WORD
  // The FIFO is read into a word register of its own, so cell_out_ready never
  // reaches the FIFO read logic.
  assign rd_ready  = ~next_valid;
  assign take_word = rd_valid & rd_ready & ~rd_xrst & (aligned | rd_first);
  assign port_free = ~cell_out_valid | cell_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned    <= 1'b0;
      next_valid <= 1'b0;
      next_data  <= 32'd0;
      next_first <= 1'b0;
      next_conn  <= 6'd0;
    end else if (rd_xrst) begin
      aligned    <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (rd_valid & rd_ready & rd_first) begin
        aligned <= 1'b1;
      end
      if (take_word) begin
        next_valid <= 1'b1;
        next_data  <= rd_data;
        next_first <= rd_first;
        next_conn  <= rd_conn;
      end else if (port_free & ~low_valid) begin
        next_valid <= 1'b0;
      end
    end
  end

  // BEAT OUTPUT
  // On a crossing reset the beat already on the port stays until it is taken,
  // and the rest of the cell is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid      <= 1'b0;
      low_data       <= 16'd0;
      cell_out_valid <= 1'b0;
      cell_out_data  <= 16'd0;
      cell_out_soc   <= 1'b0;
      cell_out_conn  <= 6'd0;
    end else if (port_free) begin
      if (rd_xrst) begin
        low_valid      <= 1'b0;
        cell_out_valid <= 1'b0;
      end else if (low_valid) begin
        low_valid      <= 1'b0;
        cell_out_valid <= 1'b1;
        cell_out_data  <= low_data;
        cell_out_soc   <= 1'b0;
      end else if (next_valid) begin
        low_valid      <= 1'b1;
        low_data       <= next_data[15:0];
        cell_out_valid <= 1'b1;
        cell_out_data  <= next_data[31:16];
        cell_out_soc   <= next_first;
        cell_out_conn  <= next_conn;
      end else begin
        cell_out_valid <= 1'b0;
      end
    end else if (rd_xrst) begin
      low_valid <= 1'b0;
    end
  end

endmodule
