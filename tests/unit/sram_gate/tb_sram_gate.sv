// Unit testbench of the 512x32 SRAM wrapper with a clock gate on each macro port.
`timescale 1ns/1ps
module tb_sram_gate;

  localparam int DEPTH = 512;
  localparam int REPORT_LIMIT = 6;  // of each kind

  typedef enum int {MIXED, STREAM, GAP, WRITE_READ, SCAN} burst_kind;

  // CLOCK AND DEVICE UNDER TEST
  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [3:0]  p0_wmask = '0;
  logic [8:0]  p0_addr = '0;
  logic [31:0] p0_wdata = '0;
  logic [31:0] p0_rdata;
  logic        p1_en = 1'b0;
  logic [8:0]  p1_addr = '0;
  logic [31:0] p1_rdata;

  always #5 clk = ~clk;

  sram_512x32 dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_wmask (p0_wmask),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  logic [31:0] rdata [2];
  logic        macro_clock [2];

  assign rdata[0] = p0_rdata;
  assign rdata[1] = p1_rdata;
  assign macro_clock[0] = dut.u_macro.clk0;
  assign macro_clock[1] = dut.u_macro.clk1;

  // MACRO CLOCK EDGES
  int edges [2] = '{0, 0};  // since the last check
  int total_edges [2] = '{0, 0};

  always @(posedge dut.u_macro.clk0) edges[0]++;
  always @(posedge dut.u_macro.clk1) edges[1]++;

  // REFERENCE
  logic [31:0] memory [DEPTH];
  logic [31:0] expected [2];
  logic        known [2] = '{1'b0, 1'b0};  // rdata is undefined until the first read lands
  logic [8:0]  expected_address [2];
  int          expected_cycle [2];
  logic        pending [2] = '{1'b0, 1'b0};
  logic [31:0] pending_data [2];
  logic [8:0]  pending_address [2];
  int          pending_cycle [2];

  // COUNTS
  int cycles = 0;
  int cycle_limit = 20000;
  int reads = 0;
  int writes = 0;
  int data_errors = 0;
  int clock_errors = 0;
  int back_to_back = 0;
  int after_gap = 0;
  int write_then_read = 0;
  int cross_read = 0;
  int scan_cycles = 0;
  int collisions = 0;
  int idle_run [2] = '{0, 0};
  logic       read_before [2] = '{1'b0, 1'b0};
  logic       wrote_before = 1'b0;
  logic [8:0] written_before;
  logic [8:0] hot_base = '0;

  function automatic void report(int count, string text);
    if (count <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycles, text);
    end
  endfunction

  // CHECKS AND REFERENCE UPDATE
  // Inputs change 3 ns after a rising edge and are checked 2 ns after the next one, so every check
  // window holds exactly one edge of clk and the inputs that were sampled on it.
  task automatic step();
    logic       selected [2];
    logic       read [2];
    logic [8:0] address [2];

    // The macro model's two ports act in the same falling-edge time step, so a port-1 read of the
    // address port 0 is writing races in it. Such a read is moved to the next address.
    if (p0_en && p0_we && p1_en && p1_addr == p0_addr) begin
      p1_addr = p0_addr + 9'd1;
      collisions++;
    end

    @(posedge clk);
    #2;
    cycles++;
    selected = '{p0_en, p1_en};
    read = '{p0_en && !p0_we, p1_en};
    address = '{p0_addr, p1_addr};

    // MACRO CLOCK PINS
    for (int port = 0; port < 2; port++) begin
      logic want;
      want = scan_en || selected[port];
      if (edges[port] != int'(want) || macro_clock[port] !== want) begin
        clock_errors++;
        report(clock_errors, $sformatf("macro clk%0d rose %0d times and is %b, expected %0d (en %b, scan_en %b)",
                                       port, edges[port], macro_clock[port], want, selected[port], scan_en));
      end
      total_edges[port] += edges[port];
      edges[port] = 0;
    end

    // READ DATA
    for (int port = 0; port < 2; port++) begin
      if (pending[port]) begin
        expected[port] = pending_data[port];
        expected_address[port] = pending_address[port];
        expected_cycle[port] = pending_cycle[port];
        known[port] = 1'b1;
      end
      if (known[port] && rdata[port] !== expected[port]) begin
        string held;
        held = pending[port] ? "" : " (held)";
        data_errors++;
        report(data_errors, $sformatf("p%0d_rdata %h, expected %h from the read of %h in cycle %0d%s",
                                      port, rdata[port], expected[port], expected_address[port],
                                      expected_cycle[port], held));
      end
    end

    // COVERAGE
    for (int port = 0; port < 2; port++) begin
      if (read[port] && read_before[port]) back_to_back++;
      if (read[port] && idle_run[port] >= 2) after_gap++;
      idle_run[port] = selected[port] ? 0 : idle_run[port] + 1;
      read_before[port] = read[port];
    end
    if (wrote_before && read[0] && address[0] == written_before) write_then_read++;
    if (wrote_before && read[1] && address[1] == written_before) cross_read++;
    if (scan_en) scan_cycles++;
    wrote_before = p0_en && p0_we;
    written_before = p0_addr;

    // MEMORY
    for (int port = 0; port < 2; port++) begin
      pending[port] = read[port];
      pending_data[port] = memory[address[port]];
      pending_address[port] = address[port];
      pending_cycle[port] = cycles;
      if (read[port]) reads++;
    end
    if (p0_en && p0_we) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (p0_wmask[lane]) memory[p0_addr][lane*8 +: 8] = p0_wdata[lane*8 +: 8];
      end
      writes++;
    end

    #1;
  endtask

  // STIMULUS
  function automatic logic [8:0] pick_address();
    if ($urandom_range(0, 99) < 30) return hot_base + 9'($urandom_range(0, 7));
    return 9'($urandom_range(0, DEPTH - 1));
  endfunction

  task automatic idle();
    p0_en = 1'b0;
    p1_en = 1'b0;
    p0_we = 1'($urandom_range(0, 1));
    p0_addr = 9'($urandom);
    p1_addr = 9'($urandom);
    p0_wmask = 4'($urandom);
    p0_wdata = $urandom;
  endtask

  task automatic drive_random();
    p0_en = 1'($urandom_range(0, 1));
    p0_we = 1'($urandom_range(0, 1));
    p0_wmask = 4'($urandom);
    p0_addr = pick_address();
    p0_wdata = $urandom;
    p1_en = 1'($urandom_range(0, 1));
    p1_addr = pick_address();
  endtask

  task automatic drive_read(logic [8:0] address0, logic [8:0] address1);
    p0_en = 1'b1;
    p0_we = 1'b0;
    p0_addr = address0;
    p0_wmask = 4'($urandom);
    p0_wdata = $urandom;
    p1_en = 1'b1;
    p1_addr = address1;
  endtask

  task automatic run_burst(burst_kind kind);
    logic [8:0] address;
    hot_base = 9'($urandom);
    case (kind)
      MIXED: begin
        repeat ($urandom_range(8, 64)) begin
          drive_random();
          step();
        end
      end
      STREAM: begin
        repeat ($urandom_range(4, 16)) begin
          drive_read(pick_address(), pick_address());
          step();
        end
      end
      GAP: begin
        repeat ($urandom_range(2, 12)) begin
          idle();
          step();
        end
        drive_read(pick_address(), pick_address());
        step();
      end
      WRITE_READ: begin
        address = pick_address();
        drive_random();
        p0_en = 1'b1;
        p0_we = 1'b1;
        p0_addr = address;
        step();
        drive_read(address, address);
        step();
        repeat ($urandom_range(0, 3)) begin
          drive_random();
          step();
        end
        drive_read(pick_address(), address);
        step();
      end
      SCAN: begin
        scan_en = 1'b1;
        repeat ($urandom_range(32, 128)) begin
          if ($urandom_range(0, 3) == 0) idle();
          else drive_random();
          step();
        end
        scan_en = 1'b0;
      end
    endcase
  endtask

  function automatic burst_kind pick_burst();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 40) return MIXED;
    if (draw < 55) return STREAM;
    if (draw < 70) return GAP;
    if (draw < 96) return WRITE_READ;
    return SCAN;
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("cycles=%d", cycle_limit));

    repeat (4) @(posedge clk);
    #3;
    edges = '{0, 0};

    // Every word is written once before traffic starts, because the macro model powers up with
    // unknown contents.
    for (int word = 0; word < DEPTH; word++) begin
      idle();
      p0_en = 1'b1;
      p0_we = 1'b1;
      p0_wmask = 4'hf;
      p0_addr = 9'(word);
      step();
    end

    while (cycles < cycle_limit) begin
      run_burst(pick_burst());
    end

    repeat (2) begin
      idle();
      step();
    end

    // RESULT
    $display("cover tb_sram_gate: %0d back-to-back reads, %0d reads after idle gaps, %0d write-then-read, %0d port-1 reads of the last write, %0d scan cycles, %0d same-edge collisions moved",
             back_to_back, after_gap, write_then_read, cross_read, scan_cycles, collisions);
    if (data_errors + clock_errors > 0) begin
      $display("FAIL tb_sram_gate: %0d data mismatches, %0d clock mismatches in %0d cycles",
               data_errors, clock_errors, cycles);
    end else if (back_to_back == 0 || after_gap == 0 || write_then_read == 0 || cross_read == 0 || scan_cycles == 0) begin
      $display("FAIL tb_sram_gate: the stimulus missed a required case");
    end else begin
      $display("PASS tb_sram_gate: %0d cycles, %0d reads, %0d writes, %0d/%0d macro clock edges",
               cycles, reads, writes, total_edges[0], total_edges[1]);
    end
    $finish;
  end

endmodule
