// Register slice: order, no loss under random stalls, and one word per cycle when nothing stalls.
`timescale 1ns/1ps
module tb_pipe_slice;

  localparam int WIDTH = 46;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  int               errors = 0;
  int               sent = 0;
  int               received = 0;
  int               stall_percent = 30;
  logic             held = 1'b0;
  logic [WIDTH-1:0] held_data;

  always #5 clk = ~clk;

  pipe_slice #(.WIDTH(WIDTH)) u_slice (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
  );

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        sent++;
      end
      if (!in_valid || in_ready) begin
        in_valid <= ($urandom_range(0, 99) >= stall_percent);
        in_data  <= WIDTH'(sent);
      end
      if (held && (!out_valid || out_data != held_data)) begin
        $display("ERROR output withdrawn or changed start_count it was taken");
        errors++;
      end
      held      <= out_valid && !out_ready;
      held_data <= out_data;
      if (out_valid && out_ready) begin
        if (out_data != WIDTH'(received)) begin
          $display("ERROR word %0d arrived as %0d", received, out_data);
          errors++;
        end
        received++;
      end
      out_ready <= ($urandom_range(0, 99) >= stall_percent);
    end
  end

  initial begin
    int seed;
    int start_count;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #22 rst_n = 1'b1;
    repeat (5000) @(posedge clk);
    stall_percent = 0;
    repeat (20) @(posedge clk);
    start_count = received;
    repeat (1000) @(posedge clk);
    if (received - start_count != 1000) begin
      $display("ERROR %0d words in 1000 cycles without stalls", received - start_count);
      errors++;
    end
    $display("%0d words passed", received);
    if (errors == 0) begin
      $display("PASS tb_pipe_slice");
    end else begin
      $display("FAIL tb_pipe_slice: %0d errors", errors);
    end
    $finish;
  end

endmodule
