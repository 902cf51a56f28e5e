// Per-word values of the byte-position loop, computed for all four lanes ahead of the parser.
module extract_lanes (
  input  logic [31:0] word,
  // LI sums for the next header position
  output logic [5:0]  li1,
  output logic [5:0]  li0_plus3,
  output logic [6:0]  li0_minus1,
  output logic [6:0]  li1_plus4,
  output logic [6:0]  li2_plus1,
  output logic [6:0]  li3_plus2,
  output logic [5:0]  li3_plus2_capped,
  output logic        li0_zero,
  output logic        li0_one,
  output logic        li1_zero,
  output logic        li0_bad,
  output logic        li1_bad,
  output logic        li3_bad,
  output logic [3:0]  cid_zero,
  // header checks
  output logic        bad012,
  output logic        bad123,
  output logic [4:0]  part23,
  output logic [4:0]  part3,
  output logic [4:0]  tail0,
  output logic [4:0]  tail01,
  output logic [4:0]  tail1,
  output logic [4:0]  tail12,
  // start field, lane 0 of the first payload word
  output logic        stf_parity_ok,
  output logic [5:0]  stf_offset,
  output logic        stf_sn,
  output logic        stf_offset_bad,
  output logic [6:0]  stf_offset_plus1,
  output logic        stf_offset_match_one
);

  logic [7:0] lane [4];
  logic [5:0] li [4];
  logic [3:0] li_bad;
  logic [4:0] first_byte [4];
  logic [4:0] second_byte [4];
  logic [4:0] third_byte [4];
  logic [6:0] li1_plus3;
  logic [5:0] li1_plus3_capped;

  // LANES
  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane[j] = word[31 - 8 * j -: 8];
    assign li[j] = lane[j][7:2];
    assign li_bad[j] = li[j] > 6'd44;
    assign cid_zero[j] = lane[j] == 8'd0;

    extract_hec #(.POSITION(0)) u_first  (.value(lane[j]), .remainder(first_byte[j]));
    extract_hec #(.POSITION(1)) u_second (.value(lane[j]), .remainder(second_byte[j]));
    extract_hec #(.POSITION(2)) u_third  (.value(lane[j]), .remainder(third_byte[j]));
  end

  // LI SUMS
  assign li1 = li[1];
  assign li0_plus3 = li[0] + 6'd3;
  assign li0_bad = li_bad[0];
  assign li1_bad = li_bad[1];
  assign li3_bad = li_bad[3];
  assign li0_minus1 = {1'b0, li[0]} - 7'd1;
  assign li1_plus4 = {1'b0, li[1]} + 7'd4;
  assign li2_plus1 = {1'b0, li[2]} + 7'd1;
  assign li3_plus2 = {1'b0, li[3]} + 7'd2;
  assign li3_plus2_capped = (li3_plus2 > 7'd47) ? 6'd47 : li3_plus2[5:0];
  assign li0_zero = li[0] == 6'd0;
  assign li0_one = li[0] == 6'd1;
  assign li1_zero = li[1] == 6'd0;

  // HEADER CHECKS
  assign bad012 = ((first_byte[0] ^ second_byte[1] ^ third_byte[2]) != 5'd0) | li_bad[1];
  assign bad123 = ((first_byte[1] ^ second_byte[2] ^ third_byte[3]) != 5'd0) | li_bad[2];
  assign part23 = first_byte[2] ^ second_byte[3];
  assign part3 = first_byte[3];
  assign tail0 = third_byte[0];
  assign tail01 = second_byte[0] ^ third_byte[1];
  assign tail1 = third_byte[1];
  assign tail12 = second_byte[1] ^ third_byte[2];

  // START FIELD
  assign stf_parity_ok = ^lane[0];
  assign stf_offset = lane[0][7:2];
  assign stf_sn = lane[0][1];
  assign stf_offset_bad = stf_offset > 6'd47;
  assign stf_offset_plus1 = {1'b0, stf_offset} + 7'd1;
  assign li1_plus3 = {1'b0, li[1]} + 7'd3;
  assign li1_plus3_capped = (li1_plus3 > 7'd47) ? 6'd47 : li1_plus3[5:0];
  assign stf_offset_match_one = stf_offset == li1_plus3_capped;

endmodule
