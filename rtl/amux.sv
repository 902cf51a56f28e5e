// AAL2-to-IP multiplexer top level with its clock crossings, units and memories.
module amux #(
  parameter int BUNDLES = 16  // set from the first synthesis, nearest 38,000 cells
) (
  input  logic        clk_core,
  input  logic        clk_cell,
  input  logic        clk_pkt,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_cell_n,
  input  logic        rst_pkt_n,
  input  logic        rst_ring_n,

  // cell ingress
  input  logic        cell_in_valid,
  output logic        cell_in_ready,
  input  logic [15:0] cell_in_data,
  input  logic        cell_in_soc,
  input  logic [5:0]  cell_in_conn,

  // cell egress
  output logic        cell_out_valid,
  input  logic        cell_out_ready,
  output logic [15:0] cell_out_data,
  output logic        cell_out_soc,
  output logic [5:0]  cell_out_conn,

  // packet egress
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic [15:0] pkt_out_data,
  output logic        pkt_out_sop,
  output logic        pkt_out_eop,
  output logic        pkt_out_odd,

  // packet ingress
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic [15:0] pkt_in_data,
  input  logic        pkt_in_sop,
  input  logic        pkt_in_eop,
  input  logic        pkt_in_odd,

  // register ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [7:0]  ring_out_data,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,            // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  localparam int MC_WIDTH = 46;           // data, first, last, len, conn

  // RESETS
  logic rst_core_sync_n;
  logic rst_cell_sync_n;
  logic rst_pkt_sync_n;
  logic rst_ring_sync_n;

  // scan chains stitched after placement
  assign scan_out = 10'd0;

  reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_cell_sync (
    .clk       (clk_cell),
    .rst_in_n  (rst_cell_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cell_sync_n)
  );

  reset_sync u_rst_pkt_sync (
    .clk       (clk_pkt),
    .rst_in_n  (rst_pkt_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_pkt_sync_n)
  );

  reset_sync u_rst_ring_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // CONFIGURATION BUS
  logic             tick;
  logic [5:1]       bus_valid;
  logic             bus_write;
  logic [11:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic [5:1]       bus_ack;
  logic [5:1][31:0] bus_rdata;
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

  ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (rst_ring_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sof     (ring_in_sof),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sof    (ring_out_sof),
    .ring_out_data   (ring_out_data),
    .cfg_req         (ring_cfg_req),
    .cfg_write       (ring_cfg_write),
    .cfg_addr        (ring_cfg_addr),
    .cfg_wdata       (ring_cfg_wdata),
    .cfg_ack_in      (core_cfg_ack),
    .cfg_rdata_in    (core_cfg_rdata),
    .far_xing_req_in (core_xing_req),
    .far_xing_ack_in (core_xing_ack),
    .xing_req        (ring_xing_req),
    .xing_ack        (ring_xing_ack)
  );

  cfg_bus u_cfg_bus (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .ring_req_in     (ring_cfg_req),
    .ring_write_in   (ring_cfg_write),
    .ring_addr_in    (ring_cfg_addr),
    .ring_wdata_in   (ring_cfg_wdata),
    .ring_ack        (core_cfg_ack),
    .ring_rdata      (core_cfg_rdata),
    .far_xing_req_in (ring_xing_req),
    .far_xing_ack_in (ring_xing_ack),
    .xing_req        (core_xing_req),
    .xing_ack        (core_xing_ack),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .tick            (tick)
  );

  // CELL INGRESS
  logic        cell_wr_valid;
  logic        cell_wr_ready;
  logic [31:0] cell_wr_data;
  logic        cell_wr_first;
  logic [5:0]  cell_wr_conn;
  logic        cell_wr_abort;
  logic [1:0]  cell_wr_slots_used;
  logic        cell_wr_xrst;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [31:0] fifo_data;
  logic        fifo_first;
  logic [5:0]  fifo_conn;
  logic        fifo_xrst;

  cell_rx u_cell_rx (
    .clk           (clk_cell),
    .rst_n         (rst_cell_sync_n),
    .cell_in_valid (cell_in_valid),
    .cell_in_ready (cell_in_ready),
    .cell_in_data  (cell_in_data),
    .cell_in_soc   (cell_in_soc),
    .cell_in_conn  (cell_in_conn),
    .wr_valid      (cell_wr_valid),
    .wr_ready      (cell_wr_ready),
    .wr_data       (cell_wr_data),
    .wr_first      (cell_wr_first),
    .wr_conn       (cell_wr_conn),
    .wr_abort      (cell_wr_abort),
    .wr_slots_used (cell_wr_slots_used),
    .wr_xrst       (cell_wr_xrst)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cell_fifo u_cell_in_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_cell),
    .wr_rst_n      (rst_cell_sync_n),
    .wr_valid      (cell_wr_valid),
    .wr_ready      (cell_wr_ready),
    .wr_data       (cell_wr_data),
    .wr_first      (cell_wr_first),
    .wr_conn       (cell_wr_conn),
    .wr_abort      (cell_wr_abort),
    .wr_slots_used (cell_wr_slots_used),
    .wr_xrst       (cell_wr_xrst),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core_sync_n),
    .rd_valid      (fifo_valid),
    .rd_ready      (fifo_ready),
    .rd_data       (fifo_data),
    .rd_first      (fifo_first),
    .rd_conn       (fifo_conn),
    .rd_word       (),
    .rd_xrst       (fifo_xrst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // MINICELL EXTRACTOR
  logic        pms_p0_en;
  logic        pms_p0_we;
  logic [3:0]  pms_p0_wmask;
  logic [9:0]  pms_p0_addr;
  logic [31:0] pms_p0_wdata;
  logic [31:0] pms_p0_rdata;
  logic        pms_p1_en;
  logic [9:0]  pms_p1_addr;
  logic [31:0] pms_p1_rdata;
  logic        fwd_mc_valid;
  logic        fwd_mc_ready;
  logic [31:0] fwd_mc_data;
  logic        fwd_mc_first;
  logic        fwd_mc_last;
  logic [5:0]  fwd_mc_len;
  logic [5:0]  fwd_mc_conn;
  logic [5:0]  fwd_mc_bundle;

  minicell_extractor u_extractor (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .tick         (tick),
    .scan_en      (scan_en),
    .fifo_valid   (fifo_valid),
    .fifo_ready   (fifo_ready),
    .fifo_data    (fifo_data),
    .fifo_first   (fifo_first),
    .fifo_conn    (fifo_conn),
    .fifo_xrst    (fifo_xrst),
    .pms_p0_en    (pms_p0_en),
    .pms_p0_we    (pms_p0_we),
    .pms_p0_wmask (pms_p0_wmask),
    .pms_p0_addr  (pms_p0_addr),
    .pms_p0_wdata (pms_p0_wdata),
    .pms_p0_rdata (pms_p0_rdata),
    .pms_p1_en    (pms_p1_en),
    .pms_p1_addr  (pms_p1_addr),
    .pms_p1_rdata (pms_p1_rdata),
    .mc_valid     (fwd_mc_valid),
    .mc_ready     (fwd_mc_ready),
    .mc_data      (fwd_mc_data),
    .mc_first     (fwd_mc_first),
    .mc_last      (fwd_mc_last),
    .mc_len       (fwd_mc_len),
    .mc_conn      (fwd_mc_conn),
    .mc_bundle    (fwd_mc_bundle),
    .cfg_valid    (bus_valid[1]),
    .cfg_write    (bus_write),
    .cfg_addr     (bus_addr),
    .cfg_wdata    (bus_wdata),
    .cfg_ack      (bus_ack[1]),
    .cfg_rdata    (bus_rdata[1])
  );

  sram_bank #(
    .MACROS (2)
  ) u_pms (
    .clk      (clk_core),
    .p0_en    (pms_p0_en),
    .p0_we    (pms_p0_we),
    .p0_wmask (pms_p0_wmask),
    .p0_addr  (pms_p0_addr),
    .p0_wdata (pms_p0_wdata),
    .p0_rdata (pms_p0_rdata),
    .p1_en    (pms_p1_en),
    .p1_addr  (pms_p1_addr),
    .p1_rdata (pms_p1_rdata)
  );

  // BUNDLE MULTIPLEXER
  logic               pool_p0_en;
  logic               pool_p0_we;
  logic [3:0]         pool_p0_wmask;
  logic [10:0]        pool_p0_addr;
  logic [31:0]        pool_p0_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        pool_p0_rdata;      // the pool is only written on port 0
  logic [BUNDLES-1:0] bundle_enabled;     // not needed at this level
  /* verilator lint_on UNUSEDSIGNAL */
  logic               pool_p1_en;
  logic [10:0]        pool_p1_addr;
  logic [31:0]        pool_p1_rdata;
  logic [BUNDLES-1:0] closed_mask;
  logic               pop_valid;
  logic [5:0]         pop_bundle;
  logic               pop_resp_valid;
  logic [6:0]         pop_page;
  logic [9:0]         pop_bytes;
  logic [6:0]         next_query_page;
  logic [6:0]         next_page;
  logic               free_valid;
  logic [6:0]         free_page;
  logic [BUNDLES-1:0] bundle_enable_pulse;

  bundle_mux #(
    .BUNDLES (BUNDLES)
  ) u_bundle_mux (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .tick                (tick),
    .scan_en             (scan_en),
    .mc_valid            (fwd_mc_valid),
    .mc_ready            (fwd_mc_ready),
    .mc_data             (fwd_mc_data),
    .mc_first            (fwd_mc_first),
    .mc_last             (fwd_mc_last),
    .mc_len              (fwd_mc_len),
    .mc_conn             (fwd_mc_conn),
    .mc_bundle           (fwd_mc_bundle),
    .pool_p0_en          (pool_p0_en),
    .pool_p0_we          (pool_p0_we),
    .pool_p0_wmask       (pool_p0_wmask),
    .pool_p0_addr        (pool_p0_addr),
    .pool_p0_wdata       (pool_p0_wdata),
    .closed_mask         (closed_mask),
    .pop_valid           (pop_valid),
    .pop_bundle          (pop_bundle),
    .pop_resp_valid      (pop_resp_valid),
    .pop_page            (pop_page),
    .pop_bytes           (pop_bytes),
    .next_query_page     (next_query_page),
    .next_page           (next_page),
    .free_valid          (free_valid),
    .free_page           (free_page),
    .bundle_enabled      (bundle_enabled),
    .bundle_enable_pulse (bundle_enable_pulse),
    .cfg_valid           (bus_valid[2]),
    .cfg_write           (bus_write),
    .cfg_addr            (bus_addr),
    .cfg_wdata           (bus_wdata),
    .cfg_ack             (bus_ack[2]),
    .cfg_rdata           (bus_rdata[2])
  );

  sram_bank #(
    .MACROS (4)
  ) u_pool (
    .clk      (clk_core),
    .p0_en    (pool_p0_en),
    .p0_we    (pool_p0_we),
    .p0_wmask (pool_p0_wmask),
    .p0_addr  (pool_p0_addr),
    .p0_wdata (pool_p0_wdata),
    .p0_rdata (pool_p0_rdata),
    .p1_en    (pool_p1_en),
    .p1_addr  (pool_p1_addr),
    .p1_rdata (pool_p1_rdata)
  );

  // PACKET BUILDER
  logic        tpl_p0_en;
  logic        tpl_p0_we;
  logic [3:0]  tpl_p0_wmask;
  logic [8:0]  tpl_p0_addr;
  logic [31:0] tpl_p0_wdata;
  logic [31:0] tpl_p0_rdata;
  logic        tpl_p1_en;
  logic [8:0]  tpl_p1_addr;
  logic [31:0] tpl_p1_rdata;
  logic        pkt_wr_valid;
  logic        pkt_wr_ready;
  logic [31:0] pkt_wr_data;
  logic        pkt_wr_sop;
  logic        pkt_wr_eop;
  logic [2:0]  pkt_wr_nbytes;
  logic        pkt_wr_xrst;

  packet_builder #(
    .BUNDLES (BUNDLES)
  ) u_builder (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .scan_en             (scan_en),
    .closed_mask         (closed_mask),
    .pop_valid           (pop_valid),
    .pop_bundle          (pop_bundle),
    .pop_resp_valid      (pop_resp_valid),
    .pop_page            (pop_page),
    .pop_bytes           (pop_bytes),
    .next_query_page     (next_query_page),
    .next_page           (next_page),
    .free_valid          (free_valid),
    .free_page           (free_page),
    .bundle_enable_pulse (bundle_enable_pulse),
    .pool_p1_en          (pool_p1_en),
    .pool_p1_addr        (pool_p1_addr),
    .pool_p1_rdata       (pool_p1_rdata),
    .tpl_p0_en           (tpl_p0_en),
    .tpl_p0_we           (tpl_p0_we),
    .tpl_p0_wmask        (tpl_p0_wmask),
    .tpl_p0_addr         (tpl_p0_addr),
    .tpl_p0_wdata        (tpl_p0_wdata),
    .tpl_p0_rdata        (tpl_p0_rdata),
    .tpl_p1_en           (tpl_p1_en),
    .tpl_p1_addr         (tpl_p1_addr),
    .tpl_p1_rdata        (tpl_p1_rdata),
    .out_valid           (pkt_wr_valid),
    .out_ready           (pkt_wr_ready),
    .out_data            (pkt_wr_data),
    .out_sop             (pkt_wr_sop),
    .out_eop             (pkt_wr_eop),
    .out_nbytes          (pkt_wr_nbytes),
    .out_xrst            (pkt_wr_xrst),
    .cfg_valid           (bus_valid[3]),
    .cfg_write           (bus_write),
    .cfg_addr            (bus_addr),
    .cfg_wdata           (bus_wdata),
    .cfg_ack             (bus_ack[3]),
    .cfg_rdata           (bus_rdata[3])
  );

  sram_bank #(
    .MACROS (1)
  ) u_tpl (
    .clk      (clk_core),
    .p0_en    (tpl_p0_en),
    .p0_we    (tpl_p0_we),
    .p0_wmask (tpl_p0_wmask),
    .p0_addr  (tpl_p0_addr),
    .p0_wdata (tpl_p0_wdata),
    .p0_rdata (tpl_p0_rdata),
    .p1_en    (tpl_p1_en),
    .p1_addr  (tpl_p1_addr),
    .p1_rdata (tpl_p1_rdata)
  );

  // PACKET EGRESS
  logic        pkt_rd_valid;
  logic        pkt_rd_ready;
  logic [31:0] pkt_rd_data;
  logic        pkt_rd_sop;
  logic        pkt_rd_eop;
  logic [2:0]  pkt_rd_nbytes;
  logic        pkt_rd_xrst;

  /* verilator lint_off PINCONNECTEMPTY */
  pkt_fifo u_pkt_out_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_sync_n),
    .wr_valid  (pkt_wr_valid),
    .wr_ready  (pkt_wr_ready),
    .wr_data   (pkt_wr_data),
    .wr_sop    (pkt_wr_sop),
    .wr_eop    (pkt_wr_eop),
    .wr_nbytes (pkt_wr_nbytes),
    .wr_level  (),
    .wr_xrst   (pkt_wr_xrst),
    .rd_clk    (clk_pkt),
    .rd_rst_n  (rst_pkt_sync_n),
    .rd_valid  (pkt_rd_valid),
    .rd_ready  (pkt_rd_ready),
    .rd_data   (pkt_rd_data),
    .rd_sop    (pkt_rd_sop),
    .rd_eop    (pkt_rd_eop),
    .rd_nbytes (pkt_rd_nbytes),
    .rd_xrst   (pkt_rd_xrst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pkt_tx u_pkt_tx (
    .clk           (clk_pkt),
    .rst_n         (rst_pkt_sync_n),
    .rd_valid      (pkt_rd_valid),
    .rd_ready      (pkt_rd_ready),
    .rd_data       (pkt_rd_data),
    .rd_sop        (pkt_rd_sop),
    .rd_eop        (pkt_rd_eop),
    .rd_nbytes     (pkt_rd_nbytes),
    .rd_xrst       (pkt_rd_xrst),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_sop   (pkt_out_sop),
    .pkt_out_eop   (pkt_out_eop),
    .pkt_out_odd   (pkt_out_odd)
  );

  // PACKET INGRESS
  logic        pin_wr_valid;
  logic        pin_wr_ready;
  logic [31:0] pin_wr_data;
  logic        pin_wr_sop;
  logic        pin_wr_eop;
  logic [2:0]  pin_wr_nbytes;
  logic [5:0]  pin_wr_level;
  logic        pin_wr_xrst;
  logic        pin_rd_valid;
  logic        pin_rd_ready;
  logic [31:0] pin_rd_data;
  logic        pin_rd_sop;
  logic        pin_rd_eop;
  logic [2:0]  pin_rd_nbytes;
  logic        pin_rd_xrst;

  pkt_rx u_pkt_rx (
    .clk          (clk_pkt),
    .rst_n        (rst_pkt_sync_n),
    .pkt_in_valid (pkt_in_valid),
    .pkt_in_ready (pkt_in_ready),
    .pkt_in_data  (pkt_in_data),
    .pkt_in_sop   (pkt_in_sop),
    .pkt_in_eop   (pkt_in_eop),
    .pkt_in_odd   (pkt_in_odd),
    .wr_valid     (pin_wr_valid),
    .wr_ready     (pin_wr_ready),
    .wr_data      (pin_wr_data),
    .wr_sop       (pin_wr_sop),
    .wr_eop       (pin_wr_eop),
    .wr_nbytes    (pin_wr_nbytes),
    .wr_level     (pin_wr_level),
    .wr_xrst      (pin_wr_xrst)
  );

  pkt_fifo u_pkt_in_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk_pkt),
    .wr_rst_n  (rst_pkt_sync_n),
    .wr_valid  (pin_wr_valid),
    .wr_ready  (pin_wr_ready),
    .wr_data   (pin_wr_data),
    .wr_sop    (pin_wr_sop),
    .wr_eop    (pin_wr_eop),
    .wr_nbytes (pin_wr_nbytes),
    .wr_level  (pin_wr_level),
    .wr_xrst   (pin_wr_xrst),
    .rd_clk    (clk_core),
    .rd_rst_n  (rst_core_sync_n),
    .rd_valid  (pin_rd_valid),
    .rd_ready  (pin_rd_ready),
    .rd_data   (pin_rd_data),
    .rd_sop    (pin_rd_sop),
    .rd_eop    (pin_rd_eop),
    .rd_nbytes (pin_rd_nbytes),
    .rd_xrst   (pin_rd_xrst)
  );

  // BUNDLE MATCHER
  logic                rev_mc_valid;
  logic                rev_mc_ready;
  logic [MC_WIDTH-1:0] rev_mc_word;
  logic                mid_mc_valid;
  logic                mid_mc_ready;
  logic [MC_WIDTH-1:0] mid_mc_word;
  logic                pack_mc_valid;
  logic                pack_mc_ready;
  logic [MC_WIDTH-1:0] pack_mc_word;

  bundle_matcher #(
    .BUNDLES (BUNDLES)
  ) u_matcher (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .in_valid  (pin_rd_valid),
    .in_ready  (pin_rd_ready),
    .in_data   (pin_rd_data),
    .in_sop    (pin_rd_sop),
    .in_eop    (pin_rd_eop),
    .in_nbytes (pin_rd_nbytes),
    .in_xrst   (pin_rd_xrst),
    .mc_valid  (rev_mc_valid),
    .mc_ready  (rev_mc_ready),
    .mc_data   (rev_mc_word[45:14]),
    .mc_first  (rev_mc_word[13]),
    .mc_last   (rev_mc_word[12]),
    .mc_len    (rev_mc_word[11:6]),
    .mc_conn   (rev_mc_word[5:0]),
    .cfg_valid (bus_valid[4]),
    .cfg_write (bus_write),
    .cfg_addr  (bus_addr),
    .cfg_wdata (bus_wdata),
    .cfg_ack   (bus_ack[4]),
    .cfg_rdata (bus_rdata[4])
  );

  // REVERSE PATH PIPELINE
  // The matcher sits in the north-east and the packer in the west, so the
  // minicell stream is registered twice on its way along the strip.
  pipe_slice #(
    .WIDTH (MC_WIDTH)
  ) u_reverse_slice_0 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .in_valid  (rev_mc_valid),
    .in_ready  (rev_mc_ready),
    .in_data   (rev_mc_word),
    .out_valid (mid_mc_valid),
    .out_ready (mid_mc_ready),
    .out_data  (mid_mc_word)
  );

  pipe_slice #(
    .WIDTH (MC_WIDTH)
  ) u_reverse_slice_1 (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .in_valid  (mid_mc_valid),
    .in_ready  (mid_mc_ready),
    .in_data   (mid_mc_word),
    .out_valid (pack_mc_valid),
    .out_ready (pack_mc_ready),
    .out_data  (pack_mc_word)
  );

  // CELL PACKER
  logic        pcs_p0_en;
  logic        pcs_p0_we;
  logic [3:0]  pcs_p0_wmask;
  logic [9:0]  pcs_p0_addr;
  logic [31:0] pcs_p0_wdata;
  logic [31:0] pcs_p0_rdata;
  logic        pcs_p1_en;
  logic [9:0]  pcs_p1_addr;
  logic [31:0] pcs_p1_rdata;
  logic        cout_wr_valid;
  logic        cout_wr_ready;
  logic [31:0] cout_wr_data;
  logic        cout_wr_first;
  logic [5:0]  cout_wr_conn;
  logic        cout_wr_xrst;

  cell_packer u_packer (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .tick         (tick),
    .scan_en      (scan_en),
    .mc_valid     (pack_mc_valid),
    .mc_ready     (pack_mc_ready),
    .mc_data      (pack_mc_word[45:14]),
    .mc_first     (pack_mc_word[13]),
    .mc_last      (pack_mc_word[12]),
    .mc_len       (pack_mc_word[11:6]),
    .mc_conn      (pack_mc_word[5:0]),
    .pcs_p0_en    (pcs_p0_en),
    .pcs_p0_we    (pcs_p0_we),
    .pcs_p0_wmask (pcs_p0_wmask),
    .pcs_p0_addr  (pcs_p0_addr),
    .pcs_p0_wdata (pcs_p0_wdata),
    .pcs_p0_rdata (pcs_p0_rdata),
    .pcs_p1_en    (pcs_p1_en),
    .pcs_p1_addr  (pcs_p1_addr),
    .pcs_p1_rdata (pcs_p1_rdata),
    .out_valid    (cout_wr_valid),
    .out_ready    (cout_wr_ready),
    .out_data     (cout_wr_data),
    .out_first    (cout_wr_first),
    .out_conn     (cout_wr_conn),
    .out_xrst     (cout_wr_xrst),
    .cfg_valid    (bus_valid[5]),
    .cfg_write    (bus_write),
    .cfg_addr     (bus_addr),
    .cfg_wdata    (bus_wdata),
    .cfg_ack      (bus_ack[5]),
    .cfg_rdata    (bus_rdata[5])
  );

  sram_bank #(
    .MACROS (2)
  ) u_pcs (
    .clk      (clk_core),
    .p0_en    (pcs_p0_en),
    .p0_we    (pcs_p0_we),
    .p0_wmask (pcs_p0_wmask),
    .p0_addr  (pcs_p0_addr),
    .p0_wdata (pcs_p0_wdata),
    .p0_rdata (pcs_p0_rdata),
    .p1_en    (pcs_p1_en),
    .p1_addr  (pcs_p1_addr),
    .p1_rdata (pcs_p1_rdata)
  );

  // CELL EGRESS
  logic        cout_rd_valid;
  logic        cout_rd_ready;
  logic [31:0] cout_rd_data;
  logic        cout_rd_first;
  logic [5:0]  cout_rd_conn;
  logic        cout_rd_xrst;

  /* verilator lint_off PINCONNECTEMPTY */
  cell_fifo u_cell_out_fifo (
    .scan_en       (scan_en),
    .wr_clk        (clk_core),
    .wr_rst_n      (rst_core_sync_n),
    .wr_valid      (cout_wr_valid),
    .wr_ready      (cout_wr_ready),
    .wr_data       (cout_wr_data),
    .wr_first      (cout_wr_first),
    .wr_conn       (cout_wr_conn),
    .wr_abort      (1'b0),
    .wr_slots_used (),
    .wr_xrst       (cout_wr_xrst),
    .rd_clk        (clk_cell),
    .rd_rst_n      (rst_cell_sync_n),
    .rd_valid      (cout_rd_valid),
    .rd_ready      (cout_rd_ready),
    .rd_data       (cout_rd_data),
    .rd_first      (cout_rd_first),
    .rd_conn       (cout_rd_conn),
    .rd_word       (),
    .rd_xrst       (cout_rd_xrst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cell_tx u_cell_tx (
    .clk            (clk_cell),
    .rst_n          (rst_cell_sync_n),
    .rd_valid       (cout_rd_valid),
    .rd_ready       (cout_rd_ready),
    .rd_data        (cout_rd_data),
    .rd_first       (cout_rd_first),
    .rd_conn        (cout_rd_conn),
    .rd_xrst        (cout_rd_xrst),
    .cell_out_valid (cell_out_valid),
    .cell_out_ready (cell_out_ready),
    .cell_out_data  (cell_out_data),
    .cell_out_soc   (cell_out_soc),
    .cell_out_conn  (cell_out_conn)
  );

endmodule
