// UDP destination port table of the bundles, with its compare beside it.
module matcher_port_table #(
  parameter int BUNDLES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // table write and read
  input  logic        write_valid,
  input  logic [5:0]  write_bundle,
  input  logic        write_enable,
  input  logic [15:0] write_port,
  input  logic [5:0]  read_bundle,
  output logic [31:0] read_entry,

  // lookup
  input  logic        lookup_load,
  input  logic [15:0] lookup_port,
  output logic        lookup_hit
);

  logic [15:0]        port_value [BUNDLES];
  logic [BUNDLES-1:0] port_enable;
  logic [15:0]        looked_port;
  logic [BUNDLES-1:0] port_equal;

  // TABLE
  // Each entry loads only on its own write, so it sits behind its own clock gate.
  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic        entry_enable;
    logic [15:0] entry_port;

    assign entry_write = write_valid && (write_bundle == 6'(bundle));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_enable <= 1'b0;
        entry_port   <= 16'd0;
      end else begin
        entry_enable <= write_enable;
        entry_port   <= write_port;
      end
    end

    assign port_enable[bundle] = entry_enable;
    assign port_value[bundle]  = entry_port;
    assign port_equal[bundle]  = entry_enable && (entry_port == looked_port);
  end

  // READ BACK
  always_comb begin
    read_entry = 32'd0;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      if (read_bundle == 6'(bundle)) begin
        read_entry = {port_enable[bundle], 15'd0, port_value[bundle]};
      end
    end
  end

  // COMPARE
  // The port is registered first and the hit a cycle later, so the hit is valid two
  // cycles after lookup_load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looked_port <= 16'd0;
      lookup_hit  <= 1'b0;
    end else begin
      if (lookup_load) begin
        looked_port <= lookup_port;
      end
      lookup_hit <= |port_equal;
    end
  end

endmodule
