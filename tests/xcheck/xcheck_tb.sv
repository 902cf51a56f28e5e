// Releases every reset after its minimum length from power-up and checks that no control output is unknown.
`timescale 1ns / 1ps

module xcheck_tb;

  // Minimum reset lengths of the specification, in ns.
  localparam real CORE_RESET = 320.0;
  localparam real CELL_RESET = 206.0;
  localparam real PKT_RESET  = 128.0;
  localparam real RING_RESET = 320.0;
  localparam real WATCH_TIME = 2000.0;

  // CLOCKS
  // Each clock starts at a phase drawn from the seed.
  logic clk_core = 1'b0;
  logic clk_cell = 1'b0;
  logic clk_pkt  = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #($urandom_range(11999) / 1000.0);
    forever #6.0 clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(25719) / 1000.0);
    forever #12.86 clk_cell = ~clk_cell;
  end

  initial begin
    #($urandom_range(15999) / 1000.0);
    forever #8.0 clk_pkt = ~clk_pkt;
  end

  initial begin
    #($urandom_range(39999) / 1000.0);
    forever #20.0 clk_ring = ~clk_ring;
  end

  // RESETS
  // The reset inputs are unknown at power-up, then all are asserted together.
  logic rst_core_n;
  logic rst_cell_n;
  logic rst_pkt_n;
  logic rst_ring_n;
  logic released = 1'b0;

  initial begin
    #1.0;
    rst_core_n = 1'b0;
    rst_cell_n = 1'b0;
    rst_pkt_n  = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(CELL_RESET) rst_cell_n = 1'b1;
      #(PKT_RESET)  rst_pkt_n  = 1'b1;
      #(RING_RESET) rst_ring_n = 1'b1;
    join
    released = 1'b1;
  end

  // NEIGHBOURS
  // No transfer is offered, data is unknown and the output readies move at random.
  logic cell_out_ready;
  logic pkt_out_ready;

  always @(posedge clk_cell) begin
    cell_out_ready <= 1'($urandom);
  end

  always @(posedge clk_pkt) begin
    pkt_out_ready <= 1'($urandom);
  end

  logic        cell_in_ready;
  logic        cell_out_valid;
  logic [15:0] cell_out_data;
  logic        cell_out_soc;
  logic [5:0]  cell_out_conn;
  logic        pkt_out_valid;
  logic [15:0] pkt_out_data;
  logic        pkt_out_sop;
  logic        pkt_out_eop;
  logic        pkt_out_odd;
  logic        pkt_in_ready;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [7:0]  ring_out_data;
  logic [9:0]  scan_out;

  amux dut (
    .clk_core       (clk_core),
    .clk_cell       (clk_cell),
    .clk_pkt        (clk_pkt),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_cell_n     (rst_cell_n),
    .rst_pkt_n      (rst_pkt_n),
    .rst_ring_n     (rst_ring_n),
    .cell_in_valid  (1'b0),
    .cell_in_ready  (cell_in_ready),
    .cell_in_data   (16'hxxxx),
    .cell_in_soc    (1'bx),
    .cell_in_conn   (6'bxxxxxx),
    .cell_out_valid (cell_out_valid),
    .cell_out_ready (cell_out_ready),
    .cell_out_data  (cell_out_data),
    .cell_out_soc   (cell_out_soc),
    .cell_out_conn  (cell_out_conn),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_sop    (pkt_out_sop),
    .pkt_out_eop    (pkt_out_eop),
    .pkt_out_odd    (pkt_out_odd),
    .pkt_in_valid   (1'b0),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_in_data    (16'hxxxx),
    .pkt_in_sop     (1'bx),
    .pkt_in_eop     (1'bx),
    .pkt_in_odd     (1'bx),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   (8'hxx),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'h000),
    .scan_out       (scan_out)
  );

  // WATCH
  // Each control output is sampled at every falling edge of its own clock once all resets
  // are released.
  localparam int OUTPUTS = 10;
  localparam string NAMES [OUTPUTS] = '{
    "cell_in_ready", "cell_out_valid", "cell_out_soc",
    "pkt_out_valid", "pkt_out_sop", "pkt_out_eop", "pkt_out_odd", "pkt_in_ready",
    "ring_out_valid", "ring_out_sof"
  };
  int  samples [OUTPUTS];
  int  unknown [OUTPUTS];
  real first_unknown [OUTPUTS];

  function automatic void sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_cell) begin
    if (released) begin
      sample(0, cell_in_ready);
      sample(1, cell_out_valid);
      sample(2, cell_out_soc);
    end
  end

  always @(negedge clk_pkt) begin
    if (released) begin
      sample(3, pkt_out_valid);
      sample(4, pkt_out_sop);
      sample(5, pkt_out_eop);
      sample(6, pkt_out_odd);
      sample(7, pkt_in_ready);
    end
  end

  always @(negedge clk_ring) begin
    if (released) begin
      sample(8, ring_out_valid);
      sample(9, ring_out_sof);
    end
  end

  // Left-justified column, since the standard formats have no such flag.
  function automatic string column(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // VERDICT
  int failures;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
    wait (released);
    #(WATCH_TIME);
    failures = 0;
    $display("output           samples  unknown  first unknown (ns)  result");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0 || unknown[index] > 0) begin
        failures++;
      end
      $display("%s%s%s%s%s", column(NAMES[index], 17), column($sformatf("%0d", samples[index]), 9),
               column($sformatf("%0d", unknown[index]), 9),
               column(unknown[index] > 0 ? $sformatf("%0.1f", first_unknown[index]) : "-", 20),
               samples[index] == 0 ? "FAIL no samples" : unknown[index] > 0 ? "FAIL" : "pass");
    end
    if (failures > 0) begin
      $fatal(1, "xcheck: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $display("xcheck: pass");
    $finish;
  end

endmodule
