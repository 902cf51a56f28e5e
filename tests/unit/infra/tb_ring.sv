// Ring node and configuration bus: accesses, refusals, fixed latency and the tick prescaler.
`timescale 1ps/1ps
module tb_ring;

  localparam int RING_PERIOD = 40000;
  localparam int HISTORY     = 65536;

  int core_period = 12000;
  int errors = 0;

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_sync_n;
  logic rst_core_sync_n;

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
  end

  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  always #(core_period / 2) clk_core = ~clk_core;

  reset_sync u_ring_reset (.clk(clk_ring), .rst_in_n(rst_ring_n), .scan_mode(1'b0), .rst_out_n(rst_ring_sync_n));
  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(rst_core_sync_n));

  // DUT
  logic             ring_in_valid = 1'b0;
  logic             ring_in_sof = 1'b0;
  logic [7:0]       ring_in_data = 8'd0;
  logic             ring_out_valid;
  logic             ring_out_sof;
  logic [7:0]       ring_out_data;
  logic             ring_cfg_req;
  logic             ring_cfg_write;
  logic [15:0]      ring_cfg_addr;
  logic [31:0]      ring_cfg_wdata;
  logic             core_cfg_ack;
  logic [31:0]      core_cfg_rdata;
  logic             ring_xing_req;
  logic             ring_xing_ack;
  logic             core_xing_req;
  logic             core_xing_ack;
  logic [5:1]       bus_valid;
  logic             bus_write;
  logic [11:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic [5:1]       bus_ack;
  logic [5:1][31:0] bus_rdata;
  logic             tick;

  ring_node u_ring_node (
    .clk(clk_ring), .rst_n(rst_ring_sync_n),
    .ring_in_valid(ring_in_valid), .ring_in_sof(ring_in_sof), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_sof(ring_out_sof), .ring_out_data(ring_out_data),
    .cfg_req(ring_cfg_req), .cfg_write(ring_cfg_write), .cfg_addr(ring_cfg_addr), .cfg_wdata(ring_cfg_wdata),
    .cfg_ack_in(core_cfg_ack), .cfg_rdata_in(core_cfg_rdata),
    .far_xing_req_in(core_xing_req), .far_xing_ack_in(core_xing_ack),
    .xing_req(ring_xing_req), .xing_ack(ring_xing_ack)
  );

  cfg_bus u_cfg_bus (
    .clk(clk_core), .rst_n(rst_core_sync_n),
    .ring_req_in(ring_cfg_req), .ring_write_in(ring_cfg_write), .ring_addr_in(ring_cfg_addr),
    .ring_wdata_in(ring_cfg_wdata), .ring_ack(core_cfg_ack), .ring_rdata(core_cfg_rdata),
    .far_xing_req_in(ring_xing_req), .far_xing_ack_in(ring_xing_ack),
    .xing_req(core_xing_req), .xing_ack(core_xing_ack),
    .bus_valid(bus_valid), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .tick(tick)
  );

  // DUMMY UNITS
  // Each unit holds one register at 0x010 and answers after 1 to 8 cycles.
  logic [31:0] unit_register [1:5];
  int          unit_delay [1:5];
  logic        unit_pending [1:5];
  logic [31:0] unit_answer [1:5];
  int          accesses_open = 0;

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      for (int u = 1; u <= 5; u++) begin
        unit_register[u] <= 32'd0;
        unit_pending[u]  <= 1'b0;
        bus_ack[u]       <= 1'b0;
        bus_rdata[u]     <= 32'd0;
      end
    end else begin
      for (int u = 1; u <= 5; u++) begin
        bus_ack[u]   <= 1'b0;
        bus_rdata[u] <= 32'd0;
        if (bus_valid[u]) begin
          if (unit_pending[u]) begin
            $display("ERROR bus: unit %0d selected while busy", u);
            errors++;
          end
          unit_pending[u] <= 1'b1;
          unit_delay[u]   <= $urandom_range(0, 7);
          unit_answer[u]  <= (bus_addr == 12'h010) ? unit_register[u] : 32'd0;
          if (bus_write && bus_addr == 12'h010) begin
            unit_register[u] <= bus_wdata;
          end
        end else if (unit_pending[u]) begin
          if (unit_delay[u] == 0) begin
            unit_pending[u] <= 1'b0;
            bus_ack[u]      <= 1'b1;
            bus_rdata[u]    <= bus_write ? 32'd0 : unit_answer[u];
          end else begin
            unit_delay[u] <= unit_delay[u] - 1;
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if ($countones(bus_valid) > 1) begin
      $display("ERROR bus: several units selected at once");
      errors++;
    end
  end

  // RING HISTORY AND LATENCY CHECK
  // At every edge the byte being captured at ring_in and the byte leaving
  // ring_out are recorded; the output must equal the input of 16 edges before,
  // except for the bytes that an addressed frame lets the node replace.
  int         cycle = 0;
  logic [9:0] in_history [HISTORY];
  logic [9:0] out_history [HISTORY];
  logic       may_change [HISTORY];
  int         changed_bytes = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      may_change[i] = 1'b0;
      in_history[i] = 10'd0;
    end
  end

  always @(posedge clk_ring) begin
    in_history[cycle % HISTORY]  = {ring_in_valid, ring_in_sof, ring_in_data};
    out_history[cycle % HISTORY] = {ring_out_valid, ring_out_sof, ring_out_data};
    if (cycle >= 40 && rst_ring_sync_n) begin
      automatic int from = (cycle - 16) % HISTORY;
      automatic logic [9:0] expected = in_history[from];
      automatic logic [9:0] seen = {ring_out_valid, ring_out_sof, ring_out_data};
      if (seen[9:8] != expected[9:8] || (seen != expected && !may_change[from])) begin
        $display("ERROR ring: cycle %0d left as %h, entered 16 cycles before as %h", cycle, seen, expected);
        errors++;
      end
      if (seen != expected) begin
        changed_bytes++;
      end
    end
    cycle++;
  end

  // READ LATENCY
  // The answer must be back in the ring domain while B4 is still inside the node:
  // at most 13 cycles from the request to the captured answer.
  int request_cycles = 0;
  int request_max = 0;

  always @(posedge clk_ring) begin
    if (u_ring_node.cfg_req) begin
      request_cycles++;
    end else begin
      request_cycles = 0;
    end
    if (request_cycles > request_max) begin
      request_max = request_cycles;
    end
  end

  // RING MASTER
  typedef struct {
    int          start;
    logic [31:0] data;
    logic [7:0]  status;
  } frame_t;

  // Inputs change on the falling edge, so cycle already names the edge that captures them.
  task automatic drive_byte(input logic valid, input logic sof, input logic [7:0] data);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_sof   = sof;
    ring_in_data  = data;
  endtask

  // Sends one frame and returns the cycle count at which its B0 was captured.
  task automatic send_frame(input logic [7:0] opcode, input logic [7:0] node, input logic [15:0] addr,
                            input logic [31:0] data, input int length, output int start);
    logic [7:0] bytes [9];
    bytes = '{opcode, node, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
    for (int i = 0; i < length; i++) begin
      drive_byte(1'b1, i == 0, bytes[i]);
      if (i == 0) begin
        start = cycle;
      end
      if (node == 8'h01 && (opcode == 8'h01 || opcode == 8'h02)) begin
        may_change[cycle % HISTORY] = (i == 8) || (opcode == 8'h02 && i >= 4 && i <= 7);
      end
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive_byte(1'b0, 1'b0, 8'h00);
    end
  endtask

  task automatic result(input int start, output logic [31:0] data, output logic [7:0] status);
    while (cycle <= start + 16 + 8) begin
      @(negedge clk_ring);
    end
    for (int i = 0; i < 4; i++) begin
      data[31 - 8 * i -: 8] = out_history[(start + 16 + 4 + i) % HISTORY][7:0];
    end
    status = out_history[(start + 16 + 8) % HISTORY][7:0];
  endtask

  task automatic access(input string what, input logic [7:0] opcode, input logic [15:0] addr,
                        input logic [31:0] wdata, input logic [7:0] expect_status, input logic [31:0] expect_data);
    int start;
    logic [31:0] data;
    logic [7:0] status;
    send_frame(opcode, 8'h01, addr, wdata, 9, start);
    idle(30);
    result(start, data, status);
    if (status != expect_status || data != expect_data) begin
      $display("ERROR %s: status %h data %h, expected status %h data %h", what, status, data, expect_status, expect_data);
      errors++;
    end else begin
      $display("ok %s: status %h data %h", what, status, data);
    end
  endtask

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ  = 8'h02;

  // WATCHDOG
  initial begin
    #2_000_000_000;
    $display("FAIL tb_ring: timeout");
    $finish;
  end

  initial begin
    int start_a;
    int start_b;
    logic [31:0] data;
    logic [7:0] status;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #200_000;
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    idle(40);

    // ring-domain register
    access("read RING_STATUS after reset", READ, 16'hF000, 32'h5555_5555, 8'h01, 32'h0000_0001);
    access("clear the sticky bit", WRITE, 16'hF000, 32'h0000_0001, 8'h01, 32'h0000_0001);
    access("read RING_STATUS cleared", READ, 16'hF000, 32'h0, 8'h01, 32'h0000_0000);
    access("read an unused ring address", READ, 16'hF004, 32'h1234_5678, 8'h01, 32'h0000_0000);

    // core registers
    access("read ID", READ, 16'h0000, 32'h0, 8'h01, 32'h414D_0001);
    access("read TICK_DIV", READ, 16'h0001, 32'h0, 8'h01, 32'h0000_0053);
    access("write the unit 1 register", WRITE, 16'h1010, 32'hCAFE_BABE, 8'h01, 32'hCAFE_BABE);
    access("write the unit 5 register", WRITE, 16'h5010, 32'h0BAD_F00D, 8'h01, 32'h0BAD_F00D);
    access("read the unit 1 register", READ, 16'h1010, 32'h0, 8'h01, 32'hCAFE_BABE);
    access("read the unit 5 register", READ, 16'h5010, 32'hFFFF_FFFF, 8'h01, 32'h0BAD_F00D);
    access("read an unmapped range", READ, 16'h9123, 32'h7777_7777, 8'h01, 32'h0000_0000);
    access("write an unmapped range", WRITE, 16'hE000, 32'h7777_7777, 8'h01, 32'h7777_7777);

    // tick prescaler
    begin
      time first;
      time second;
      access("write TICK_DIV", WRITE, 16'h0001, 32'h0000_0009, 8'h01, 32'h0000_0009);
      @(posedge tick);
      @(posedge clk_core);
      @(posedge tick);
      first = $time;
      @(posedge tick);
      second = $time;
      if (second - first != 10 * core_period) begin
        $display("ERROR tick: period %0d ps with TICK_DIV 9", second - first);
        errors++;
      end else begin
        $display("ok tick period of 10 cycles");
      end
    end

    // frames the node must pass unchanged
    send_frame(READ, 8'h02, 16'h1010, 32'h1111_1111, 9, start_a);
    send_frame(8'h07, 8'h01, 16'h1010, 32'h2222_2222, 9, start_b);
    idle(2);
    send_frame(WRITE, 8'h01, 16'h1010, 32'hDEAD_DEAD, 7, start_b);
    idle(30);
    access("a write cut before B7 is not performed", READ, 16'h1010, 32'h0, 8'h01, 32'hCAFE_BABE);
    send_frame(WRITE, 8'h01, 16'h1010, 32'hBEEF_0001, 8, start_b);
    idle(30);
    access("a write cut after B7 is performed", READ, 16'h1010, 32'h0, 8'h01, 32'hBEEF_0001);
    send_frame(READ, 8'h01, 16'h0000, 32'h0, 6, start_b);
    idle(30);
    if (out_history[(start_b + 20) % HISTORY][7:0] != 8'h41 || out_history[(start_b + 21) % HISTORY][7:0] != 8'h4D) begin
      $display("ERROR a read cut after B5 returned %h %h", out_history[(start_b + 20) % HISTORY][7:0],
               out_history[(start_b + 21) % HISTORY][7:0]);
      errors++;
    end else begin
      $display("ok a read cut after B5 carries the bytes that arrived");
    end
    send_frame(READ, 8'h01, 16'h1010, 32'h0, 3, start_b);
    idle(30);
    access("write back the unit 1 register", WRITE, 16'h1010, 32'hCAFE_BABE, 8'h01, 32'hCAFE_BABE);

    // back to back: the second access is refused as busy
    send_frame(READ, 8'h01, 16'h1010, 32'hAAAA_AAAA, 9, start_a);
    send_frame(READ, 8'h01, 16'h5010, 32'hBBBB_BBBB, 9, start_b);
    idle(30);
    result(start_a, data, status);
    if (status != 8'h01 || data != 32'hCAFE_BABE) begin
      $display("ERROR back to back: first frame status %h data %h", status, data);
      errors++;
    end
    result(start_b, data, status);
    if (status != 8'h03 || data != 32'hBBBB_BBBB) begin
      $display("ERROR back to back: second frame status %h data %h, expected busy", status, data);
      errors++;
    end else begin
      $display("ok back to back: second frame refused busy");
    end

    // core reset: core accesses are refused, the ring register still answers
    rst_core_n = 1'b0;
    idle(4);
    access("read during core reset", READ, 16'h1010, 32'h3333_3333, 8'h02, 32'h3333_3333);
    access("write during core reset", WRITE, 16'h1010, 32'h4444_4444, 8'h02, 32'h4444_4444);
    access("read RING_STATUS during core reset", READ, 16'hF000, 32'h0, 8'h01, 32'h0000_0003);
    rst_core_n = 1'b1;
    idle(20);
    access("read RING_STATUS after core reset", READ, 16'hF000, 32'h0, 8'h01, 32'h0000_0001);
    access("read the unit 1 register after core reset", READ, 16'h1010, 32'h0, 8'h01, 32'h0000_0000);

    // core reset landing in the middle of an access
    begin
      send_frame(READ, 8'h01, 16'h0000, 32'h5A5A_5A5A, 9, start_a);
      rst_core_n = 1'b0;
      idle(30);
      result(start_a, data, status);
      if (!((status == 8'h01 && data == 32'h414D_0001) || (status == 8'h02 && data == 32'h5A5A_5A5A))) begin
        $display("ERROR reset during access: status %h data %h", status, data);
        errors++;
      end else begin
        $display("ok reset during access: status %h data %h", status, data);
      end
      rst_core_n = 1'b1;
      idle(20);
      access("read ID after the interrupted access", READ, 16'h0000, 32'h0, 8'h01, 32'h414D_0001);
    end

    // ring reset: the sticky bit is set again, the core keeps its registers
    access("write the unit 5 register before ring reset", WRITE, 16'h5010, 32'h0BAD_F00D, 8'h01, 32'h0BAD_F00D);
    rst_ring_n = 1'b0;
    idle(10);
    rst_ring_n = 1'b1;
    idle(40);
    access("read RING_STATUS after ring reset", READ, 16'hF000, 32'h0, 8'h01, 32'h0000_0001);
    access("read the unit 5 register after ring reset", READ, 16'h5010, 32'h0, 8'h01, 32'h0BAD_F00D);

    idle(30);
    $display("%0d bytes were changed by the node, longest request %0d ring cycles", changed_bytes, request_max);
    if (request_max > 13) begin
      $display("ERROR latency: a request stayed open for %0d ring cycles", request_max);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $display("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
