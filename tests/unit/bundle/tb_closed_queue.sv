// Unit testbench of bundle_closed_queue: random closes and pops against per-bundle queues.
`timescale 1ns/1ps
module tb_closed_queue;

  localparam int BUNDLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #6 clk = !clk;

  logic               close_ready;
  logic               close_valid;
  logic [5:0]         close_bundle;
  logic [6:0]         close_page;
  logic [9:0]         close_bytes;
  logic [BUNDLES-1:0] closed_mask;
  logic               pop_valid;
  logic [5:0]         pop_bundle;
  logic               pop_resp_valid;
  logic [6:0]         pop_page;
  logic [9:0]         pop_bytes;

  bundle_closed_queue #(
    .BUNDLES (BUNDLES)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .close_ready    (close_ready),
    .close_valid    (close_valid),
    .close_bundle   (close_bundle),
    .close_page     (close_page),
    .close_bytes    (close_bytes),
    .closed_mask    (closed_mask),
    .pop_valid      (pop_valid),
    .pop_bundle     (pop_bundle),
    .pop_resp_valid (pop_resp_valid),
    .pop_page       (pop_page),
    .pop_bytes      (pop_bytes)
  );

  logic [16:0] model [8][$];
  int          last_touch [BUNDLES];
  int          errors     = 0;
  int          pops       = 0;
  int          closes     = 0;
  int          meets      = 0;
  int          full_seen  = 0;
  bit          expect_response = 1'b0;
  logic [16:0] expected_response;
  int          popped_last = -1;
  int          popped_single = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  initial begin
    int outstanding;
    close_valid = 1'b0;
    pop_valid   = 1'b0;
    close_bundle = '0;
    close_page   = '0;
    close_bytes  = '0;
    pop_bundle   = '0;
    for (int bundle = 0; bundle < BUNDLES; bundle++) begin
      last_touch[bundle] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle < 40000; cycle++) begin
      @(negedge clk);

      // response to the pop of the previous cycle
      if (pop_resp_valid !== expect_response) begin
        fail($sformatf("pop_resp_valid %0d, expected %0d", pop_resp_valid, expect_response));
      end else if (expect_response && {pop_page, pop_bytes} !== expected_response) begin
        fail($sformatf("pop returned %h, expected %h", {pop_page, pop_bytes}, expected_response));
      end
      expect_response = 1'b0;

      // mask of bundles left alone for two cycles
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (cycle - last_touch[bundle] > 2 && closed_mask[bundle] !== (model[bundle].size() != 0)) begin
          fail($sformatf("closed_mask[%0d] %0d with %0d queued", bundle, closed_mask[bundle], model[bundle].size()));
        end
      end

      // close: the first part of the run fills the descriptors, and a bundle whose single
      // packet was popped in the previous cycle is often closed again now
      close_valid = 1'b0;
      outstanding = 0;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        outstanding = outstanding + model[bundle].size();
      end
      if (outstanding == 32) begin
        full_seen++;
      end
      if (close_ready && ($urandom_range(0, 9) < ((cycle % 4000 < 1500) ? 8 : 3))) begin
        int bundle;
        bundle = (popped_single >= 0 && $urandom_range(0, 1) == 1) ? popped_single : $urandom_range(0, BUNDLES - 1);
        if (bundle == popped_single) begin
          meets++;
        end
        close_valid  = 1'b1;
        close_bundle = 6'(bundle);
        close_page   = 7'($urandom);
        close_bytes  = 10'($urandom_range(1, 512));
        model[bundle].push_back({close_page, close_bytes});
        last_touch[bundle] = cycle;
        closes++;
      end
      if (outstanding >= 32 && close_ready) begin
        fail("close_ready with every descriptor in use");
      end

      // pop: a bundle that closed_mask shows, never the one popped in the previous cycle
      popped_single = -1;
      pop_valid = 1'b0;
      if ($urandom_range(0, 9) < 4) begin
        int bundle;
        bundle = $urandom_range(0, BUNDLES - 1);
        if (bundle != popped_last && closed_mask[bundle] && model[bundle].size() != 0) begin
          pop_valid  = 1'b1;
          pop_bundle = 6'(bundle);
          if (model[bundle].size() == 1) begin
            popped_single = bundle;
          end
          expected_response = model[bundle].pop_front();
          expect_response   = 1'b1;
          last_touch[bundle] = cycle;
          pops++;
        end
      end
      popped_last = pop_valid ? int'(pop_bundle) : -1;
    end

    $display("closes %0d, pops %0d, close after a single pop %0d, descriptors full %0d cycles", closes, pops,
             meets, full_seen);
    if (meets == 0 || full_seen == 0) begin
      fail("corner cases not reached");
    end
    if (errors == 0) begin
      $display("PASS tb_closed_queue");
    end else begin
      $display("FAIL tb_closed_queue with %0d errors", errors);
    end
    $finish;
  end

endmodule
