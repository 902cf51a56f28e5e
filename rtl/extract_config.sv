// Configuration port of the minicell extractor with the CONN_CFG table and counters.
module extract_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // unit port of the configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,      // CONN_CFG keeps bit 31 and bits 5:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  // header lookup, which has the table read port first
  input  logic        lookup_request,
  input  logic [5:0]  lookup_conn,
  output logic        lookup_enable,
  output logic [5:0]  lookup_bundle,
  // counter events: cells in, dropped, STF, SN, OSF, header errors, minicells out
  input  logic [6:0]  count_event,
  // a CONN_CFG write invalidates its connection
  output logic        kill_valid,
  output logic [5:0]  kill_conn
);

  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic        req_enable;
  logic [5:0]  req_bundle;
  logic        req_table;
  logic        served;
  logic [5:0]  table_index;
  logic [63:0] entry_enable;
  logic [63:0] entry_bundle [6];    // one vector per bundle bit, so each read is a 64-to-1 mux
  logic [15:0] counter [7];
  logic [6:0]  counted;
  logic [31:0] read_value;
  logic [7:0]  write_high;
  logic [7:0]  write_low;

  // REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 12'd0;
      req_enable <= 1'b0;
      req_bundle <= 6'd0;
    end else if (cfg_valid) begin
      req_valid <= 1'b1;
      req_write <= cfg_write;
      req_addr <= cfg_addr;
      req_enable <= cfg_wdata[31];
      req_bundle <= cfg_wdata[5:0];
    end else if (served) begin
      req_valid <= 1'b0;
    end
  end

  assign req_table = req_addr[11:6] == 6'd0;

  // A table read waits one cycle when a header uses the read port.
  assign served = req_valid & (req_write | ~req_table | ~lookup_request);
  assign kill_valid = req_valid & req_write & req_table;
  assign kill_conn = req_addr[5:0];

  // CONN_CFG TABLE
  assign write_high = {7'd0, kill_valid} << kill_conn[5:3];
  assign write_low = 8'd1 << kill_conn[2:0];

  for (genvar c = 0; c < 64; c++) begin : g_entry
    logic       gated_clk;
    logic       enable;
    logic [5:0] bundle;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_high[c / 8] & write_low[c % 8]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        bundle <= 6'd0;
      end else begin
        enable <= req_enable;
        bundle <= req_bundle;
      end
    end

    assign entry_enable[c] = enable;
    for (genvar k = 0; k < 6; k++) begin : g_bit
      assign entry_bundle[k][c] = bundle[k];
    end
  end

  assign table_index = lookup_request ? lookup_conn : req_addr[5:0];
  assign lookup_enable = entry_enable[table_index];
  for (genvar k = 0; k < 6; k++) begin : g_lookup
    assign lookup_bundle[k] = entry_bundle[k][table_index];
  end

  // COUNTERS
  // Events are registered first, so the clock gate of each counter has a flop-driven enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 7'd0;
    end else begin
      counted <= count_event;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_counter
    logic        gated_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counted[k] & (value != 16'hFFFF)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counter[k] = value;
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (req_table) begin
      read_value = {lookup_enable, 25'd0, lookup_bundle};
    end else if ((req_addr[11:8] == 4'h1) & (req_addr[7:3] == 5'd0) & (req_addr[2:0] != 3'd7)) begin
      read_value = {16'd0, counter[req_addr[2:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= served;
      cfg_rdata <= (served & ~req_write) ? read_value : 32'd0;
    end
  end

endmodule
