// Output register of the minicell stream, one buffer word a cycle.
module extract_sender (
  input  logic        clk,
  input  logic        rst_n,
  // head of the send queue
  input  logic        pending,
  input  logic [31:0] word,
  input  logic [5:0]  length,
  input  logic [5:0]  conn,
  input  logic [5:0]  bundle,
  output logic [3:0]  word_index,
  output logic        release_head,
  // minicell stream
  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [31:0] mc_data,
  output logic        mc_first,
  output logic        mc_last,
  output logic [5:0]  mc_len,
  output logic [5:0]  mc_conn,
  output logic [5:0]  mc_bundle
);

  logic        load;
  logic        last_word;
  logic [3:0]  last_index;
  logic [31:0] masked;

  assign load = pending & (~mc_valid | mc_ready);
  assign last_index = 4'((length - 6'd1) >> 2);
  assign last_word = word_index == last_index;
  assign release_head = load & last_word;

  // lanes past the minicell end sent as zero
  always_comb begin
    masked = word;
    if (last_word) begin
      case (length[1:0])
        2'd1: masked[23:0] = 24'd0;
        2'd2: masked[15:0] = 16'd0;
        2'd3: masked[7:0] = 8'd0;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 4'd0;
      mc_valid <= 1'b0;
      mc_data <= 32'd0;
      mc_first <= 1'b0;
      mc_last <= 1'b0;
      mc_len <= 6'd0;
      mc_conn <= 6'd0;
      mc_bundle <= 6'd0;
    end else if (load) begin
      word_index <= last_word ? 4'd0 : word_index + 4'd1;
      mc_valid <= 1'b1;
      mc_data <= masked;
      mc_first <= word_index == 4'd0;
      mc_last <= last_word;
      mc_len <= length;
      mc_conn <= conn;
      mc_bundle <= bundle;
    end else if (mc_ready) begin
      mc_valid <= 1'b0;
    end
  end

endmodule
