// Packet builder that sends closed bundles with their IPv4, UDP and control words.
module packet_builder #(
  parameter int BUNDLES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,         // common unit port, no clock gate here
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [BUNDLES-1:0] closed_mask,
  output logic               pop_valid,
  output logic [5:0]         pop_bundle,
  input  logic               pop_resp_valid,
  input  logic [6:0]         pop_page,
  input  logic [9:0]         pop_bytes,
  output logic [6:0]         next_query_page,
  input  logic [6:0]         next_page,
  output logic               free_valid,
  output logic [6:0]         free_page,
  input  logic [BUNDLES-1:0] bundle_enable_pulse,

  output logic               pool_p1_en,
  output logic [10:0]        pool_p1_addr,
  input  logic [31:0]        pool_p1_rdata,

  output logic               tpl_p0_en,
  output logic               tpl_p0_we,
  output logic [3:0]         tpl_p0_wmask,
  output logic [8:0]         tpl_p0_addr,
  output logic [31:0]        tpl_p0_wdata,
  input  logic [31:0]        tpl_p0_rdata,
  output logic               tpl_p1_en,
  output logic [8:0]         tpl_p1_addr,
  input  logic [31:0]        tpl_p1_rdata,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [31:0]        out_data,
  output logic               out_sop,
  output logic               out_eop,
  output logic [2:0]         out_nbytes,
  input  logic               out_xrst,

  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [11:0]        cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata
);

  localparam int DEPTH = 4;
  localparam int BW    = (BUNDLES > 1) ? $clog2(BUNDLES) : 1;

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] WAIT_RESP = 2'd1;
  localparam logic [1:0] RUN       = 2'd2;

  localparam logic [1:0] KIND_TEMPLATE = 2'd0;
  localparam logic [1:0] KIND_CONTROL  = 2'd1;
  localparam logic [1:0] KIND_PAYLOAD  = 2'd2;

  // READ TAG, ONE PER ISSUED WORD
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [2:0] word;        // template word
    logic       last;
    logic [2:0] nbytes;
    logic       free;
    logic [6:0] page;
    logic       drop;
  } read_tag_t;

  // GRANT AND PACKET
  logic               grant_valid;
  logic [5:0]         grant_index;
  logic [1:0]         state;
  logic [5:0]         packet_bundle;
  logic [15:0]        packet_seq;
  logic               packet_drop;
  logic [6:0]         packet_page;
  logic [6:0]         packet_next;
  logic [3:0]         page_word;
  logic [7:0]         words_left;
  logic [2:0]         last_nbytes;
  logic [3:0]         issue_index;
  logic [15:0]        total_length;
  logic [15:0]        udp_length;
  logic [15:0]        sequence_number [BUNDLES];
  logic [15:0]        granted_seq;
  logic               seq_writeback;

  // HEADER PATCH
  logic [2:0]         base_pipe;         // word 7 read on port 0, by cycle
  logic [16:0]        checksum_sum;
  logic [15:0]        checksum;
  logic [15:0]        control_high;
  logic [31:0]        control_word;

  // ISSUE
  logic               issue;
  logic               issue_template;
  logic               issue_control;
  logic               issue_payload;
  logic [2:0]         inflight;
  logic               out_take;
  read_tag_t          tag_issue;
  read_tag_t          tag_a;
  read_tag_t          tag_b;
  read_tag_t          tag_c;
  logic [31:0]        word_data;
  logic               word_push;

  // OUTPUT BUFFER
  logic [31:0]        buffer_data [DEPTH];
  logic               buffer_sop [DEPTH];
  logic               buffer_eop [DEPTH];
  logic [2:0]         buffer_nbytes [DEPTH];
  logic [1:0]         buffer_write_ptr;
  logic [1:0]         buffer_read_ptr;
  logic [2:0]         buffer_count;

  // RING ACCESS
  logic               ring_pending;
  logic               ring_write;
  logic [8:0]         ring_addr;
  logic [31:0]        ring_wdata;
  logic               ring_perform;
  logic [2:0]         ring_read_pipe;
  logic               cfg_template;
  logic [15:0]        packets_out;

  // ARBITER
  builder_arbiter #(
    .WIDTH (BUNDLES)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (closed_mask),
    .arbitrate   ((state == IDLE) && !out_xrst),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign pop_valid  = grant_valid;
  assign pop_bundle = grant_index;

  // SEQUENCE NUMBERS
  // The number is taken at the grant and written back one cycle later from a register, so a
  // packet dropped under the egress crossing reset still uses its number. An enable of the
  // bundle in the grant cycle wins over the write-back.
  assign granted_seq = sequence_number[grant_index[BW-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_writeback <= 1'b0;
    end else begin
      seq_writeback <= grant_valid && !bundle_enable_pulse[grant_index[BW-1:0]];
    end
  end

  for (genvar bundle = 0; bundle < BUNDLES; bundle++) begin : g_sequence
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sequence_number[bundle] <= 16'd0;
      end else if (bundle_enable_pulse[bundle]) begin
        sequence_number[bundle] <= 16'd0;
      end else if (seq_writeback && packet_bundle == 6'(bundle)) begin
        sequence_number[bundle] <= packet_seq + 16'd1;
      end
    end
  end

  // PACKET STATE
  assign issue_template = (state == RUN) && (issue_index < 4'd7);
  assign issue_control  = (state == RUN) && (issue_index == 4'd7);
  assign issue_payload  = (state == RUN) && (issue_index == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      packet_bundle <= 6'd0;
      packet_seq    <= 16'd0;
      packet_drop   <= 1'b0;
      packet_page   <= 7'd0;
      packet_next   <= 7'd0;
      page_word     <= 4'd0;
      words_left    <= 8'd0;
      last_nbytes   <= 3'd4;
      issue_index   <= 4'd0;
      total_length  <= 16'd0;
      udp_length    <= 16'd0;
      control_word  <= 32'd0;
    end else begin
      packet_next <= next_page;

      if (grant_valid) begin
        packet_drop <= out_xrst;
      end else if (out_xrst) begin
        packet_drop <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (grant_valid) begin
            state         <= WAIT_RESP;
            packet_bundle <= grant_index;
            packet_seq    <= granted_seq;
          end
        end

        WAIT_RESP: begin
          if (pop_resp_valid) begin
            state        <= RUN;
            packet_page  <= pop_page;
            page_word    <= 4'd0;
            words_left   <= 8'((11'(pop_bytes) + 11'd3) >> 2);
            last_nbytes  <= (pop_bytes[1:0] == 2'd0) ? 3'd4 : 3'(pop_bytes[1:0]);
            issue_index  <= 4'd0;
            total_length <= 16'd32 + 16'(pop_bytes);
            udp_length   <= 16'd12 + 16'(pop_bytes);
          end
        end

        default: begin
          if (issue && !issue_payload) begin
            issue_index <= issue_index + 4'd1;
          end
          if (issue && issue_control) begin
            control_word <= {control_high, packet_seq};
          end
          if (issue && issue_payload) begin
            page_word  <= page_word + 4'd1;
            words_left <= words_left - 8'd1;
            if (page_word == 4'd15) begin
              packet_page <= packet_next;
            end
            if (words_left == 8'd1) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // The link of the page being read is registered every cycle and taken after its last word.
  assign next_query_page = packet_page;

  // ISSUE
  // A word is read only when the output buffer will have room for it, counting the reads in
  // flight. While the packet is dropped, reads go on at full rate to free its pages.
  assign out_take = out_valid && out_ready;
  assign inflight = 3'(tag_a.valid) + 3'(tag_b.valid) + 3'(tag_c.valid);
  assign issue    = (state == RUN)
                 && (packet_drop || out_xrst
                     || (buffer_count + inflight < 3'(DEPTH) + 3'(out_take)));

  always_comb begin
    tag_issue        = '0;
    tag_issue.valid  = issue;
    tag_issue.word   = issue_index[2:0];
    tag_issue.nbytes = 3'd4;
    tag_issue.page   = packet_page;
    tag_issue.drop   = packet_drop || out_xrst;
    if (issue_template) begin
      tag_issue.kind = KIND_TEMPLATE;
    end else if (issue_control) begin
      tag_issue.kind = KIND_CONTROL;
    end else begin
      tag_issue.kind   = KIND_PAYLOAD;
      tag_issue.last   = (words_left == 8'd1);
      tag_issue.free   = (page_word == 4'd15) || (words_left == 8'd1);
      tag_issue.nbytes = (words_left == 8'd1) ? last_nbytes : 3'd4;
    end
  end

  // READ PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_p1_en    <= 1'b0;
      tpl_p1_addr  <= 9'd0;
      pool_p1_en   <= 1'b0;
      pool_p1_addr <= 11'd0;
    end else begin
      tpl_p1_en  <= issue && issue_template;
      pool_p1_en <= issue && issue_payload;
      if (issue && issue_template) begin
        tpl_p1_addr <= {packet_bundle, issue_index[2:0]};
      end
      if (issue && issue_payload) begin
        pool_p1_addr <= {packet_page, page_word};
      end
    end
  end

  // TAG PIPELINE
  // Tag a travels with the address at the store, tag c with its read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= '0;
      tag_b <= '0;
      tag_c <= '0;
    end else begin
      tag_a <= tag_issue;
      tag_b <= tag_a;
      tag_c <= tag_b;
      if (out_xrst) begin
        tag_b.drop <= 1'b1;
        tag_c.drop <= 1'b1;
      end
    end
  end

  // CHECKSUM
  // Word 7 is read on port 0 with word 0. Its data comes two cycles before word 2 can, which
  // leaves one register stage for the sum and one for the end-around carry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_pipe    <= 3'd0;
      checksum_sum <= 17'd0;
      checksum     <= 16'd0;
      control_high <= 16'd0;
    end else begin
      base_pipe <= {base_pipe[1:0], issue && issue_template && issue_index == 4'd0};
      if (base_pipe[2]) begin
        checksum_sum <= 17'(tpl_p0_rdata[15:0]) + 17'(total_length);
        control_high <= tpl_p0_rdata[31:16];
      end
      checksum <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
    end
  end

  // WORD FORMING
  always_comb begin
    word_data = pool_p1_rdata;
    if (tag_c.kind == KIND_TEMPLATE) begin
      case (tag_c.word)
        3'd0:    word_data = {tpl_p1_rdata[31:16], total_length};
        3'd2:    word_data = {tpl_p1_rdata[31:16], checksum};
        3'd6:    word_data = {udp_length, 16'd0};
        default: word_data = tpl_p1_rdata;
      endcase
    end else if (tag_c.kind == KIND_CONTROL) begin
      word_data = control_word;
    end
  end

  assign word_push = tag_c.valid && !tag_c.drop && !out_xrst;

  // PAGE FREE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_page  <= 7'd0;
    end else begin
      free_valid <= tag_c.valid && tag_c.free;
      free_page  <= tag_c.page;
    end
  end

  // OUTPUT BUFFER
  assign out_valid  = (buffer_count != 3'd0) && !out_xrst;
  assign out_data   = buffer_data[buffer_read_ptr];
  assign out_sop    = buffer_sop[buffer_read_ptr];
  assign out_eop    = buffer_eop[buffer_read_ptr];
  assign out_nbytes = buffer_nbytes[buffer_read_ptr];

  always_ff @(posedge clk) begin
    if (word_push) begin
      buffer_data[buffer_write_ptr]   <= word_data;
      buffer_sop[buffer_write_ptr]    <= (tag_c.kind == KIND_TEMPLATE) && (tag_c.word == 3'd0);
      buffer_eop[buffer_write_ptr]    <= tag_c.last;
      buffer_nbytes[buffer_write_ptr] <= tag_c.nbytes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_ptr <= 2'd0;
      buffer_read_ptr  <= 2'd0;
      buffer_count     <= 3'd0;
    end else if (out_xrst) begin
      buffer_write_ptr <= 2'd0;
      buffer_read_ptr  <= 2'd0;
      buffer_count     <= 3'd0;
    end else begin
      if (word_push) begin
        buffer_write_ptr <= buffer_write_ptr + 2'd1;
      end
      if (out_take) begin
        buffer_read_ptr <= buffer_read_ptr + 2'd1;
      end
      buffer_count <= buffer_count + 3'(word_push) - 3'(out_take);
    end
  end

  // TEMPLATE RING ACCESS
  // A ring access waits in a one-word buffer while the builder reads word 7 on port 0.
  assign cfg_template = (cfg_addr[11:9] == 3'd0);
  assign ring_perform = ring_pending && !(issue && issue_template && issue_index == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending   <= 1'b0;
      ring_write     <= 1'b0;
      ring_addr      <= 9'd0;
      ring_wdata     <= 32'd0;
      ring_read_pipe <= 3'd0;
      tpl_p0_en      <= 1'b0;
      tpl_p0_we      <= 1'b0;
      tpl_p0_wmask   <= 4'd0;
      tpl_p0_addr    <= 9'd0;
      tpl_p0_wdata   <= 32'd0;
    end else begin
      if (cfg_valid && cfg_template) begin
        ring_pending <= 1'b1;
        ring_write   <= cfg_write;
        ring_addr    <= cfg_addr[8:0];
        ring_wdata   <= cfg_wdata;
      end else if (ring_perform) begin
        ring_pending <= 1'b0;
      end

      ring_read_pipe <= {ring_read_pipe[1:0], ring_perform && !ring_write};

      tpl_p0_en <= 1'b0;
      tpl_p0_we <= 1'b0;
      if (issue && issue_template && issue_index == 4'd0) begin
        tpl_p0_en    <= 1'b1;
        tpl_p0_addr  <= {packet_bundle, 3'd7};
      end else if (ring_perform) begin
        tpl_p0_en    <= 1'b1;
        tpl_p0_we    <= ring_write;
        tpl_p0_wmask <= 4'b1111;
        tpl_p0_addr  <= ring_addr;
        tpl_p0_wdata <= ring_wdata;
      end
    end
  end

  // CONFIG RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
      if (cfg_valid && !cfg_template) begin
        cfg_ack <= 1'b1;
        if (!cfg_write && cfg_addr == 12'h400) begin
          cfg_rdata <= {16'd0, packets_out};
        end
      end else if (ring_perform && ring_write) begin
        cfg_ack <= 1'b1;
      end else if (ring_read_pipe[2]) begin
        cfg_ack   <= 1'b1;
        cfg_rdata <= tpl_p0_rdata;
      end
    end
  end

  // PACKETS BUILT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_out <= 16'd0;
    end else if (issue && issue_payload && words_left == 8'd1 && packets_out != 16'hFFFF) begin
      packets_out <= packets_out + 16'd1;
    end
  end

endmodule
