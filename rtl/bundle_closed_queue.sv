// Closed packets of every bundle, queued in order in a shared set of descriptors.
module bundle_closed_queue #(
  parameter int BUNDLES     = 32,
  parameter int DESCRIPTORS = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  output logic               close_ready,     // a descriptor is free for a close this cycle
  input  logic               close_valid,
  input  logic [5:0]         close_bundle,
  input  logic [6:0]         close_page,
  input  logic [9:0]         close_bytes,

  output logic [BUNDLES-1:0] closed_mask,
  input  logic               pop_valid,
  input  logic [5:0]         pop_bundle,
  output logic               pop_resp_valid,
  output logic [6:0]         pop_page,
  output logic [9:0]         pop_bytes
);

  localparam int DW = $clog2(DESCRIPTORS);
  localparam int BW = (BUNDLES > 1) ? $clog2(BUNDLES) : 1;

  // DESCRIPTORS
  logic [6:0]             desc_page [DESCRIPTORS];
  logic [9:0]             desc_bytes [DESCRIPTORS];
  logic [DW-1:0]          desc_next [DESCRIPTORS];
  logic [DESCRIPTORS-1:0] desc_free;

  // PER-BUNDLE QUEUES
  logic [DW-1:0]          queue_head [BUNDLES];
  logic [DW-1:0]          queue_tail [BUNDLES];

  // FREE DESCRIPTOR PICK
  logic                   spare_valid;
  logic [DW-1:0]          spare_index;
  logic                   closed_last;
  logic                   spare_found;
  logic [DW-1:0]          spare_first;

  logic                   pop_request;
  logic                   pop_take;
  logic [DW-1:0]          pop_head;
  logic                   pop_was_tail;
  logic                   close_take;
  logic                   close_after_tail;
  logic [DW-1:0]          close_tail;
  logic [BW-1:0]          pop_slot;          // bundle of the pop being answered
  logic [BW-1:0]          close_slot;

  // The registered pick is one cycle old and may have gone to a close in the previous cycle,
  // so no close is accepted right after another.
  bundle_first_set #(
    .WIDTH (DESCRIPTORS)
  ) u_first_spare (
    .bits  (desc_free),
    .found (spare_found),
    .index (spare_first)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_index <= '0;
      closed_last <= 1'b0;
    end else begin
      spare_valid <= spare_found;
      spare_index <= spare_first;
      closed_last <= close_take;
    end
  end

  assign close_ready = spare_valid && !closed_last;
  assign close_take  = close_valid && close_ready && (close_bundle < 6'(BUNDLES));

  // POP
  // The head index is registered in the pop cycle and the descriptor read from it in the next,
  // which is the response cycle, so no read goes through two levels of muxes. The builder never
  // pops one bundle in two cycles in a row, so the head it reads is settled.
  assign pop_request      = pop_valid && (pop_bundle < 6'(BUNDLES))
                         && closed_mask[pop_bundle[BW-1:0]];
  assign close_slot       = close_bundle[BW-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_take <= 1'b0;
      pop_slot <= '0;
      pop_head <= '0;
    end else begin
      pop_take <= pop_request;
      if (pop_request) begin
        pop_slot <= pop_bundle[BW-1:0];
        pop_head <= queue_head[pop_bundle[BW-1:0]];
      end
    end
  end

  assign pop_was_tail     = (pop_head == queue_tail[pop_slot]);
  assign close_tail       = queue_tail[close_slot];
  assign close_after_tail = closed_mask[close_slot]
                         && !(pop_take && pop_slot == close_slot && pop_was_tail);

  assign pop_resp_valid = pop_take;
  assign pop_page       = desc_page[pop_head];
  assign pop_bytes      = desc_bytes[pop_head];

  // DESCRIPTOR STORE
  // written before read, no reset
  always_ff @(posedge clk) begin
    if (close_take) begin
      desc_page[spare_index]  <= close_page;
      desc_bytes[spare_index] <= close_bytes;
    end
    if (close_take && close_after_tail) begin
      desc_next[close_tail] <= spare_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_free <= '1;
    end else begin
      for (int desc = 0; desc < DESCRIPTORS; desc++) begin
        if (close_take && spare_index == DW'(desc)) begin
          desc_free[desc] <= 1'b0;
        end else if (pop_take && pop_head == DW'(desc)) begin
          desc_free[desc] <= 1'b1;
        end
      end
    end
  end

  // QUEUE POINTERS
  // A pop of a bundle's last packet and a close of the same bundle in one cycle leave the new
  // packet alone in the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_mask <= '0;
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        queue_head[bundle] <= '0;
        queue_tail[bundle] <= '0;
      end
    end else begin
      for (int bundle = 0; bundle < BUNDLES; bundle++) begin
        if (close_take && close_bundle == 6'(bundle)) begin
          queue_tail[bundle] <= spare_index;
          closed_mask[bundle] <= 1'b1;
          if (!close_after_tail) begin
            queue_head[bundle] <= spare_index;
          end else if (pop_take && pop_slot == BW'(bundle)) begin
            queue_head[bundle] <= desc_next[pop_head];
          end
        end else if (pop_take && pop_slot == BW'(bundle)) begin
          queue_head[bundle] <= desc_next[pop_head];
          if (pop_was_tail) begin
            closed_mask[bundle] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
