// Round-robin grant over the bundles with a closed packet, in two register stages.
module builder_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             arbitrate,     // the builder is idle and may take a packet
  output logic             grant_valid,   // one-cycle pulse
  output logic [5:0]       grant_index
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  logic [PADDED-1:0] request_padded;
  logic [PADDED-1:0] above_last;         // indices after the last grant
  logic [PADDED-1:0] request_above;

  logic [GROUPS-1:0] group_any_above;
  logic [2:0]        group_first_above [GROUPS];
  logic [GROUPS-1:0] group_any;
  logic [2:0]        group_first [GROUPS];
  logic              stage_fresh;

  logic              pick_above;
  logic              pick_valid;
  logic [5:0]        pick_index;

  assign request_padded = PADDED'(request);
  assign request_above  = request_padded & above_last;

  // STAGE 1: FIRST REQUEST IN EACH GROUP OF EIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any_above <= '0;
      group_any       <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_first_above[group] <= 3'd0;
        group_first[group]       <= 3'd0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_any_above[group] <= |request_above[group*GROUP +: GROUP];
        group_any[group]       <= |request_padded[group*GROUP +: GROUP];
        group_first_above[group] <= 3'd0;
        group_first[group]       <= 3'd0;
        for (int bit_index = GROUP - 1; bit_index >= 0; bit_index--) begin
          if (request_above[group*GROUP + bit_index]) begin
            group_first_above[group] <= 3'(bit_index);
          end
          if (request_padded[group*GROUP + bit_index]) begin
            group_first[group] <= 3'(bit_index);
          end
        end
      end
    end
  end

  // STAGE 2: FIRST GROUP, AFTER THE LAST GRANT IF ANY REQUEST IS THERE
  always_comb begin
    pick_above = |group_any_above;
    pick_valid = |group_any;
    pick_index = 6'd0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (pick_above && group_any_above[group]) begin
        pick_index = 6'(group * GROUP) + 6'(group_first_above[group]);
      end else if (!pick_above && group_any[group]) begin
        pick_index = 6'(group * GROUP) + 6'(group_first[group]);
      end
    end
  end

  // GRANT
  // The last-granted pointer moves on every grant, also when only one bundle asks, as
  // "Round-Robin and Its Measured Cost" (The core idea) requires. The stage 1 registers are
  // one cycle old, so no grant is given in the cycle after a grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_index <= 6'd0;
      above_last  <= '1;
      stage_fresh <= 1'b0;
    end else begin
      grant_valid <= 1'b0;
      stage_fresh <= 1'b1;
      if (arbitrate && stage_fresh && pick_valid && !grant_valid) begin
        grant_valid <= 1'b1;
        grant_index <= pick_index;
        stage_fresh <= 1'b0;
        for (int bit_index = 0; bit_index < PADDED; bit_index++) begin
          above_last[bit_index] <= (bit_index > int'(pick_index));
        end
      end
    end
  end

endmodule
