// Shifts a marker and a pattern through each scan chain of the final netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int CHECKED_BITS = 256;
  localparam int DEFAULT_MAX_LENGTH = 8192;

  // SHIFT MODE
  // Every clock port runs at 25 MHz from one source. No chain crosses a domain, so the four
  // clocks may share a phase.
  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #20 shift_clock = ~shift_clock;

  amux dut (
    .clk_core       (shift_clock),
    .clk_cell       (shift_clock),
    .clk_pkt        (shift_clock),
    .clk_ring       (shift_clock),
    .rst_core_n     (1'b1),
    .rst_cell_n     (1'b1),
    .rst_pkt_n      (1'b1),
    .rst_ring_n     (1'b1),
    .cell_in_valid  (1'b0),
    .cell_in_ready  (),
    .cell_in_data   (16'h0000),
    .cell_in_soc    (1'b0),
    .cell_in_conn   (6'h00),
    .cell_out_valid (),
    .cell_out_ready (1'b0),
    .cell_out_data  (),
    .cell_out_soc   (),
    .cell_out_conn  (),
    .pkt_out_valid  (),
    .pkt_out_ready  (1'b0),
    .pkt_out_data   (),
    .pkt_out_sop    (),
    .pkt_out_eop    (),
    .pkt_out_odd    (),
    .pkt_in_valid   (1'b0),
    .pkt_in_ready   (),
    .pkt_in_data    (16'h0000),
    .pkt_in_sop     (1'b0),
    .pkt_in_eop     (1'b0),
    .pkt_in_odd     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (),
    .ring_out_sof   (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN TABLE
  // Optional file from the flow, one line "chain_index clock length" a chain.
  int    expected_length [CHAINS];
  string expected_clock [CHAINS];
  int    measured_length [CHAINS];
  int    checked [CHAINS];
  int    errors [CHAINS];
  string verdict [CHAINS];
  int    max_length;
  string chain_file;

  // Lines that do not hold the three fields, such as comments, are skipped.
  task automatic read_chain_file();
    int    file;
    int    index;
    int    length;
    string clock;
    string line;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", chain_file);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", index, clock, length) == 3 && index >= 0 && index < CHAINS) begin
        expected_length[index] = length;
        expected_clock[index] = clock;
      end
    end
    $fclose(file);
  endtask

  // One shift: sample the chain ends, then present the next bits for the coming rising edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
    @(negedge shift_clock);
    sampled = scan_out;
    scan_in = bits;
  endtask

  // Left-justified column, since the standard formats have no such flag.
  function automatic string column(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  logic [CHAINS-1:0] sampled;
  logic [CHAINS-1:0] sent [];
  int                longest;
  int                failures;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      expected_clock[chain] = "-";
      measured_length[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      verdict[chain] = "pass";
    end
    max_length = DEFAULT_MAX_LENGTH;
    if ($value$plusargs("chains=%s", chain_file)) begin
      read_chain_file();
      max_length = 16;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected_length[chain] + 16 > max_length) begin
          max_length = expected_length[chain] + 16;
        end
      end
    end
    void'($value$plusargs("max_length=%d", max_length));

    // FLUSH
    for (int cycle = 0; cycle <= max_length; cycle++) begin
      shift('0, sampled);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (sampled[chain] !== 1'b0) begin
        verdict[chain] = "FAIL not flushed";
      end
    end

    // MARKER
    // A single one finds the length: it leaves the chain after as many edges as there are flops.
    shift({CHAINS{1'b1}}, sampled);
    for (int cycle = 1; cycle <= max_length + 1; cycle++) begin
      shift('0, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sampled[chain] === 1'b1 && measured_length[chain] == 0) begin
          measured_length[chain] = cycle;
        end
      end
    end

    // PATTERN
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] > longest) begin
        longest = measured_length[chain];
      end
    end
    sent = new[longest + CHECKED_BITS];
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      shift(sent[cycle], sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] > 0 && cycle >= measured_length[chain]
            && cycle < measured_length[chain] + CHECKED_BITS) begin
          checked[chain]++;
          if (sampled[chain] !== sent[cycle - measured_length[chain]][chain]) begin
            errors[chain]++;
          end
        end
      end
    end

    // VERDICT
    failures = 0;
    $display("chain  clock      length  expected  checked  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (verdict[chain] == "pass") begin
        if (measured_length[chain] == 0) begin
          verdict[chain] = "FAIL no marker";
        end else if (errors[chain] > 0) begin
          verdict[chain] = "FAIL pattern";
        end else if (expected_length[chain] >= 0 && expected_length[chain] != measured_length[chain]) begin
          verdict[chain] = "FAIL length";
        end
      end
      if (verdict[chain] != "pass") begin
        failures++;
      end
      $display("%s%s%s%s%s%s%s", column($sformatf("%0d", chain), 7), column(expected_clock[chain], 11),
               column($sformatf("%0d", measured_length[chain]), 8),
               column(expected_length[chain] >= 0 ? $sformatf("%0d", expected_length[chain]) : "-", 10),
               column($sformatf("%0d", checked[chain]), 9), column($sformatf("%0d", errors[chain]), 8),
               verdict[chain]);
    end
    if (failures > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan_shift: pass");
    $finish;
  end

endmodule
