// Configuration bus from the ring crossing to the units, with global registers and tick prescaler.
module cfg_bus (
  input  logic             clk,
  input  logic             rst_n,

  // ring request, held by the ring node while ring_req is high
  input  logic             ring_req_in,
  input  logic             ring_write_in,
  input  logic [15:0]      ring_addr_in,
  input  logic [31:0]      ring_wdata_in,
  output logic             ring_ack,
  output logic [31:0]      ring_rdata,

  // crossing reset
  input  logic             far_xing_req_in,
  input  logic             far_xing_ack_in,
  output logic             xing_req,
  output logic             xing_ack,

  // units 1 to 5
  output logic [5:1]       bus_valid,
  output logic             bus_write,
  output logic [11:0]      bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [5:1]       bus_ack,
  input  logic [5:1][31:0] bus_rdata,

  // timers
  output logic             tick
);

  localparam logic [31:0] ID_VALUE         = 32'h414D_0001;
  localparam logic [15:0] TICK_DIV_DEFAULT = 16'd83;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    WAIT,
    ANSWER,
    DRAIN
  } state_t;

  state_t      state;
  logic        xrst;
  logic        req_sync;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_unit;
  logic        access_local;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic [31:0] unit_rdata_any;
  logic [15:0] tick_div;
  logic [15:0] tick_count;

  // CROSSING
  /* verilator lint_off PINCONNECTEMPTY */
  xing_reset u_xing (
    .clk        (clk),
    .rst_n      (rst_n),
    .far_req_in (far_xing_req_in),
    .far_ack_in (far_xing_ack_in),
    .req_out    (xing_req),
    .ack_out    (xing_ack),
    .xrst       (xrst),
    .far_held   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_bit #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req_in),
    .q     (req_sync)
  );

  // ACCESS HANDSHAKE
  // The ring holds address and data while its request is high, so they are
  // sampled once, on the first cycle the synchronized request is seen.
  // A unit access that is under way when the crossing resets still runs to its
  // acknowledge, and the answer is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      access_write <= 1'b0;
      access_addr  <= 16'd0;
      access_wdata <= 32'd0;
      ring_ack     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync & ~xrst) begin
            access_write <= ring_write_in;
            access_addr  <= ring_addr_in;
            access_wdata <= ring_wdata_in;
            state        <= SELECT;
          end
        end
        SELECT: begin
          state <= WAIT;
        end
        WAIT: begin
          if (resp_valid) begin
            if (xrst) begin
              state <= DRAIN;
            end else begin
              ring_ack <= 1'b1;
              state    <= ANSWER;
            end
          end
        end
        ANSWER: begin
          if (xrst) begin
            ring_ack <= 1'b0;
            state    <= DRAIN;
          end else if (!req_sync) begin
            ring_ack <= 1'b0;
            state    <= IDLE;
          end
        end
        default: begin
          if (!req_sync & !xrst) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The answer keeps its value through a core reset, so a ring capture that
  // races with the reset still sees the data that was acknowledged.
  always_ff @(posedge clk) begin
    if ((state == WAIT) & resp_valid) begin
      ring_rdata <= resp_rdata;
    end
  end

  // UNIT SELECT STAGE
  assign access_unit  = access_addr[15:12];
  assign access_local = (access_unit == 4'd0) | (access_unit > 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid   <= 5'd0;
      bus_write   <= 1'b0;
      bus_addr    <= 12'd0;
      bus_wdata   <= 32'd0;
      local_ack   <= 1'b0;
      local_rdata <= 32'd0;
      tick_div    <= TICK_DIV_DEFAULT;
    end else begin
      bus_valid   <= 5'd0;
      local_ack   <= 1'b0;
      local_rdata <= 32'd0;
      if (state == SELECT) begin
        bus_write <= access_write;
        bus_addr  <= access_addr[11:0];
        bus_wdata <= access_wdata;
        for (int unit = 1; unit <= 5; unit++) begin
          bus_valid[unit] <= (access_unit == 4'(unit));
        end

        // global registers and the unmapped ranges
        local_ack <= access_local;
        if (access_unit == 4'd0) begin
          if (access_addr[11:0] == 12'h000) begin
            local_rdata <= access_write ? 32'd0 : ID_VALUE;
          end else if (access_addr[11:0] == 12'h001) begin
            local_rdata <= access_write ? 32'd0 : {16'd0, tick_div};
            if (access_write) begin
              tick_div <= access_wdata[15:0];
            end
          end
        end
      end
    end
  end

  // RESPONSE STAGE
  // Units drive zero read data outside their acknowledge, so the answers are ORed.
  always_comb begin
    unit_rdata_any = local_rdata;
    for (int unit = 1; unit <= 5; unit++) begin
      unit_rdata_any = unit_rdata_any | bus_rdata[unit];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      resp_valid <= local_ack | (|bus_ack);
      resp_rdata <= unit_rdata_any;
    end
  end

  // TICK PRESCALER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= TICK_DIV_DEFAULT;
      tick       <= 1'b0;
    end else if (tick_count == 16'd0) begin
      tick_count <= tick_div;
      tick       <= 1'b1;
    end else begin
      tick_count <= tick_count - 16'd1;
      tick       <= 1'b0;
    end
  end

endmodule
