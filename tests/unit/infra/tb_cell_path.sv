// Cell ingress and egress paths across two unrelated clocks with stalls and resets.
`timescale 1ps/1ps
module tb_cell_path;

  localparam int CELL_PERIOD = 25720;
  localparam int WORDS       = 13;
  localparam int BEATS       = 26;
  localparam int CLEAN_CELLS = 150;
  localparam int MAX_ID      = 4096;

  int core_period = 12000;
  int errors      = 0;
  int random_mode = 0;

  logic clk_cell = 1'b0;
  logic clk_core = 1'b0;
  logic rst_cell_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cell_sync_n;
  logic rst_core_sync_n;

  // reset bookkeeping for the loss rule
  time  last_reset_end = 0;
  logic reset_active = 1'b0;

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
  end

  always #(CELL_PERIOD / 2) clk_cell = ~clk_cell;
  always #(core_period / 2) clk_core = ~clk_core;

  reset_sync u_cell_reset (.clk(clk_cell), .rst_in_n(rst_cell_n), .scan_mode(1'b0), .rst_out_n(rst_cell_sync_n));
  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(rst_core_sync_n));

  // DUT: INGRESS
  logic        cell_in_valid;
  logic        cell_in_ready;
  logic [15:0] cell_in_data;
  logic        cell_in_soc;
  logic [5:0]  cell_in_conn;
  logic        in_wr_valid;
  logic        in_wr_ready;
  logic [31:0] in_wr_data;
  logic        in_wr_first;
  logic [5:0]  in_wr_conn;
  logic        in_wr_abort;
  logic [1:0]  in_wr_used;
  logic        in_wr_xrst;
  logic        in_rd_valid;
  logic        in_rd_ready;
  logic [31:0] in_rd_data;
  logic        in_rd_first;
  logic [5:0]  in_rd_conn;
  logic [3:0]  in_rd_word;
  logic        in_rd_xrst;

  cell_rx u_cell_rx (
    .clk(clk_cell), .rst_n(rst_cell_sync_n),
    .cell_in_valid(cell_in_valid), .cell_in_ready(cell_in_ready), .cell_in_data(cell_in_data),
    .cell_in_soc(cell_in_soc), .cell_in_conn(cell_in_conn),
    .wr_valid(in_wr_valid), .wr_ready(in_wr_ready), .wr_data(in_wr_data), .wr_first(in_wr_first),
    .wr_conn(in_wr_conn), .wr_abort(in_wr_abort), .wr_slots_used(in_wr_used), .wr_xrst(in_wr_xrst)
  );

  cell_fifo u_in_fifo (
    .scan_en(1'b0),
    .wr_clk(clk_cell), .wr_rst_n(rst_cell_sync_n), .wr_valid(in_wr_valid), .wr_ready(in_wr_ready),
    .wr_data(in_wr_data), .wr_first(in_wr_first), .wr_conn(in_wr_conn), .wr_abort(in_wr_abort),
    .wr_slots_used(in_wr_used), .wr_xrst(in_wr_xrst),
    .rd_clk(clk_core), .rd_rst_n(rst_core_sync_n), .rd_valid(in_rd_valid), .rd_ready(in_rd_ready),
    .rd_data(in_rd_data), .rd_first(in_rd_first), .rd_conn(in_rd_conn), .rd_word(in_rd_word),
    .rd_xrst(in_rd_xrst)
  );

  // DUT: EGRESS
  logic        eg_wr_valid;
  logic        eg_wr_ready;
  logic [31:0] eg_wr_data;
  logic        eg_wr_first;
  logic [5:0]  eg_wr_conn;
  logic        eg_wr_xrst;
  logic        eg_rd_valid;
  logic        eg_rd_ready;
  logic [31:0] eg_rd_data;
  logic        eg_rd_first;
  logic [5:0]  eg_rd_conn;
  logic        eg_rd_xrst;
  logic        cell_out_valid;
  logic        cell_out_ready;
  logic [15:0] cell_out_data;
  logic        cell_out_soc;
  logic [5:0]  cell_out_conn;

  /* verilator lint_off PINCONNECTEMPTY */
  cell_fifo u_eg_fifo (
    .scan_en(1'b0),
    .wr_clk(clk_core), .wr_rst_n(rst_core_sync_n), .wr_valid(eg_wr_valid), .wr_ready(eg_wr_ready),
    .wr_data(eg_wr_data), .wr_first(eg_wr_first), .wr_conn(eg_wr_conn), .wr_abort(1'b0),
    .wr_slots_used(), .wr_xrst(eg_wr_xrst),
    .rd_clk(clk_cell), .rd_rst_n(rst_cell_sync_n), .rd_valid(eg_rd_valid), .rd_ready(eg_rd_ready),
    .rd_data(eg_rd_data), .rd_first(eg_rd_first), .rd_conn(eg_rd_conn), .rd_word(),
    .rd_xrst(eg_rd_xrst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cell_tx u_cell_tx (
    .clk(clk_cell), .rst_n(rst_cell_sync_n),
    .rd_valid(eg_rd_valid), .rd_ready(eg_rd_ready), .rd_data(eg_rd_data), .rd_first(eg_rd_first),
    .rd_conn(eg_rd_conn), .rd_xrst(eg_rd_xrst),
    .cell_out_valid(cell_out_valid), .cell_out_ready(cell_out_ready), .cell_out_data(cell_out_data),
    .cell_out_soc(cell_out_soc), .cell_out_conn(cell_out_conn)
  );

  // INGRESS SOURCE
  // Beat k of cell n carries {n[10:0], k[4:0]}; conn is n[5:0].
  int  src_id = 0;
  int  src_beat = 0;
  logic src_in_cell = 1'b0;
  time src_soc_time [MAX_ID];
  logic src_complete [MAX_ID];
  int  src_ready_low_cycles = 0;

  initial begin
    cell_in_valid = 1'b0;
    cell_in_data  = 16'd0;
    cell_in_soc   = 1'b0;
    cell_in_conn  = 6'd0;
    for (int i = 0; i < MAX_ID; i++) begin
      src_complete[i] = 1'b0;
    end
  end

  always @(posedge clk_cell) begin
    automatic int   id = src_id;
    automatic int   beat = src_beat;
    automatic logic in_cell = src_in_cell;
    if (cell_in_valid && cell_in_ready) begin
      if (cell_in_soc) begin
        src_soc_time[id] = $time;
      end
      if (in_cell) begin
        if (beat == BEATS - 1) begin
          src_complete[id] = 1'b1;
          in_cell = 1'b0;
          id++;
        end else begin
          beat++;
        end
      end
    end
    if (!cell_in_valid || cell_in_ready) begin
      if (random_mode != 0 && $urandom_range(0, 99) < 20) begin
        cell_in_valid <= 1'b0;
      end else if (!in_cell && random_mode != 0 && $urandom_range(0, 99) < 5) begin
        // a beat outside any cell
        cell_in_valid <= 1'b1;
        cell_in_soc   <= 1'b0;
        cell_in_data  <= 16'hFFFF;
      end else begin
        if (!in_cell) begin
          in_cell = 1'b1;
          beat = 0;
        end else if (random_mode != 0 && beat > 1 && $urandom_range(0, 999) < 4) begin
          // cut this cell short with a new one
          id++;
          beat = 0;
        end
        cell_in_valid <= 1'b1;
        cell_in_soc   <= (beat == 0);
        cell_in_conn  <= 6'(id);
        cell_in_data  <= {11'(id), 5'(beat)};
      end
    end
    src_id      <= id;
    src_beat    <= beat;
    src_in_cell <= in_cell;
  end

  always @(posedge clk_cell) begin
    if (random_mode == 0 && rst_cell_sync_n && src_id > 2 && cell_in_valid && !cell_in_ready) begin
      src_ready_low_cycles++;
    end
  end

  // INGRESS CHECK (core side)
  int  ing_cells = 0;
  int  ing_lost = 0;
  int  ing_expect = 0;          // lowest id that may still arrive
  int  ing_word = 0;
  int  ing_cell_id = -1;
  logic ing_in_cell = 1'b0;
  logic ing_after_reset = 1'b1;

  task automatic check_loss(input int from_id, input int to_id, input string what, inout int lost);
    for (int i = from_id; i < to_id; i++) begin
      if (src_complete[i]) begin
        lost++;
        if (!(last_reset_end + 64'd3_000_000 >= src_soc_time[i]) && !reset_active) begin
          $display("ERROR %s: cell %0d lost without a reset", what, i);
          errors++;
        end
      end
    end
  endtask

  int ing_stall = 0;

  // The reader stalls now and then for up to 250 core cycles, so the FIFO fills.
  always @(posedge clk_core) begin
    if (ing_stall > 0) begin
      ing_stall <= ing_stall - 1;
    end else if (random_mode != 0 && $urandom_range(0, 999) < 3) begin
      ing_stall <= $urandom_range(20, 250);
    end
    in_rd_ready <= (random_mode == 0) ? 1'b1 : (ing_stall == 0 && $urandom_range(0, 99) < 70);
    if (in_rd_xrst) begin
      ing_after_reset <= 1'b1;
      ing_in_cell     <= 1'b0;
    end
    if (in_rd_valid && in_rd_ready) begin
      automatic int id = int'(in_rd_data[31:21]);
      if (ing_after_reset && !in_rd_first) begin
        $display("ERROR ingress: first word after a reset has no first flag");
        errors++;
      end
      ing_after_reset <= 1'b0;
      if (in_rd_first) begin
        if (ing_in_cell) begin
          $display("ERROR ingress: cell %0d cut at word %0d", ing_cell_id, ing_word);
          errors++;
        end
        if (in_rd_word != 4'd0 || in_rd_data[20:16] != 5'd0 || in_rd_conn != 6'(id)) begin
          $display("ERROR ingress: bad header word %h conn %0d word %0d", in_rd_data, in_rd_conn, in_rd_word);
          errors++;
        end
        if (id < ing_expect) begin
          $display("ERROR ingress: cell %0d duplicated or out of order (expected >= %0d)", id, ing_expect);
          errors++;
        end
        check_loss(ing_expect, id, "ingress", ing_lost);
        ing_cell_id <= id;
        ing_in_cell <= 1'b1;
        ing_word    <= 1;
      end else if (ing_in_cell) begin
        if (id != ing_cell_id || int'(in_rd_data[20:16]) != 2 * ing_word || int'(in_rd_data[4:0]) != 2 * ing_word + 1 ||
            int'(in_rd_word) != ing_word || in_rd_conn != 6'(ing_cell_id)) begin
          $display("ERROR ingress: cell %0d word %0d holds %h", ing_cell_id, ing_word, in_rd_data);
          errors++;
        end
        if (ing_word == WORDS - 1) begin
          if (!src_complete[ing_cell_id]) begin
            $display("ERROR ingress: cell %0d was cut at the port but delivered", ing_cell_id);
            errors++;
          end
          ing_in_cell <= 1'b0;
          ing_cells   <= ing_cells + 1;
          ing_expect  <= ing_cell_id + 1;
        end
        ing_word <= ing_word + 1;
      end
    end
  end

  // EGRESS SOURCE (core side)
  int  egs_id = 0;
  int  egs_word = 0;
  time egs_start_time [MAX_ID];

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      eg_wr_valid <= 1'b0;
      eg_wr_data  <= 32'd0;
      eg_wr_first <= 1'b0;
      eg_wr_conn  <= 6'd0;
      if (egs_word != 0) begin
        egs_id <= egs_id + 1;
      end
      egs_word <= 0;
    end else begin
      automatic int id = egs_id;
      automatic int word = egs_word;
      if (eg_wr_valid && eg_wr_ready) begin
        if (word == WORDS - 1) begin
          id++;
          word = 0;
        end else begin
          word++;
        end
      end
      if (!eg_wr_valid || eg_wr_ready) begin
        if (random_mode != 0 && $urandom_range(0, 99) < 30) begin
          eg_wr_valid <= 1'b0;
        end else begin
          eg_wr_valid <= 1'b1;
          eg_wr_first <= (word == 0);
          eg_wr_conn  <= 6'(id);
          eg_wr_data  <= {12'(id), 4'(word), 16'(id * 7 + word)};
          if (word == 0) begin
            egs_start_time[id] = $time;
          end
        end
      end
      egs_id   <= id;
      egs_word <= word;
    end
  end

  // EGRESS CHECK (cell port)
  int  egc_cells = 0;
  int  egc_lost = 0;
  int  egc_expect = 0;
  int  egc_beat = 0;
  int  egc_id = -1;
  logic egc_in_cell = 1'b0;
  logic [15:0] egc_held_data;
  logic egc_held_soc;
  logic egc_held = 1'b0;
  int  egc_gap_cycles = 0;

  always @(posedge clk_cell) begin
    cell_out_ready <= (random_mode == 0) ? 1'b1 : ($urandom_range(0, 99) < 75);
    if (!rst_cell_sync_n) begin
      egc_held    <= 1'b0;
      egc_in_cell <= 1'b0;
    end else begin
      // a presented beat must stay until taken
      if (egc_held && (!cell_out_valid || cell_out_data != egc_held_data || cell_out_soc != egc_held_soc)) begin
        $display("ERROR egress: beat withdrawn or changed before it was taken");
        errors++;
      end
      egc_held      <= cell_out_valid && !cell_out_ready;
      egc_held_data <= cell_out_data;
      egc_held_soc  <= cell_out_soc;
      if (random_mode == 0 && egc_cells > 2 && !cell_out_valid) begin
        egc_gap_cycles++;
      end
      if (cell_out_valid && cell_out_ready) begin
        if (cell_out_soc) begin
          automatic int id = int'(cell_out_data[15:4]);
          if (egc_in_cell) begin
            if (last_reset_end + 64'd3_000_000 < $time && !reset_active) begin
              $display("ERROR egress: cell %0d abandoned at beat %0d without a reset", egc_id, egc_beat);
              errors++;
            end
          end
          if (cell_out_data[3:0] != 4'd0 || cell_out_conn != 6'(id)) begin
            $display("ERROR egress: bad first beat %h conn %0d", cell_out_data, cell_out_conn);
            errors++;
          end
          if (id < egc_expect) begin
            $display("ERROR egress: cell %0d duplicated or out of order", id);
            errors++;
          end
          for (int i = egc_expect; i < id; i++) begin
            egc_lost++;
            if (last_reset_end + 64'd3_000_000 < egs_start_time[i] && !reset_active) begin
              $display("ERROR egress: cell %0d lost without a reset", i);
              errors++;
            end
          end
          egc_id      <= id;
          egc_expect  <= id + 1;
          egc_in_cell <= 1'b1;
          egc_beat    <= 1;
        end else if (egc_in_cell) begin
          automatic int word = egc_beat / 2;
          automatic logic [15:0] expect_beat = egc_beat[0] ? 16'(egc_id * 7 + word) : {12'(egc_id), 4'(word)};
          if (cell_out_data != expect_beat) begin
            $display("ERROR egress: cell %0d beat %0d is %h, expected %h", egc_id, egc_beat, cell_out_data, expect_beat);
            errors++;
          end
          if (egc_beat == BEATS - 1) begin
            egc_in_cell <= 1'b0;
            egc_cells   <= egc_cells + 1;
          end
          egc_beat <= egc_beat + 1;
        end else begin
          $display("ERROR egress: beat outside a cell");
          errors++;
        end
      end
    end
  end

  // RESETS
  task automatic pulse_reset(input int which, input int length_ps);
    reset_active = 1'b1;
    if (which != 1) rst_cell_n = 1'b0;
    if (which != 0) rst_core_n = 1'b0;
    #(length_ps);
    rst_cell_n = 1'b1;
    rst_core_n = 1'b1;
    last_reset_end = $time;
    reset_active = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #20_000_000_000;
    $display("FAIL tb_cell_path: timeout, %0d cells in, %0d cells out", ing_cells, egc_cells);
    $finish;
  end

  initial begin
    int seed;
    int resets;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #100000;
    rst_cell_n = 1'b1;
    rst_core_n = 1'b1;
    last_reset_end = $time;

    // clean run at full rate
    wait (ing_cells >= CLEAN_CELLS && egc_cells >= CLEAN_CELLS);
    if (src_ready_low_cycles > 0) begin
      $display("ERROR ingress: cell_in_ready low for %0d cycles at full rate", src_ready_low_cycles);
      errors++;
    end
    if (egc_gap_cycles > 0) begin
      $display("ERROR egress: %0d idle beats at full rate", egc_gap_cycles);
      errors++;
    end
    if (ing_lost != 0 || egc_lost != 0) begin
      $display("ERROR clean run lost cells (%0d in, %0d out)", ing_lost, egc_lost);
      errors++;
    end
    $display("clean run: %0d cells in, %0d cells out", ing_cells, egc_cells);

    // random stalls and resets
    random_mode = 1;
    resets = 0;
    repeat (60) begin
      #($urandom_range(5_000_000, 30_000_000));
      resets++;
      pulse_reset($urandom_range(0, 2), $urandom_range(1_000, 600_000));
    end
    #20_000_000;
    random_mode = 0;
    #20_000_000;
    $display("random run: %0d resets, %0d cells in (%0d lost), %0d cells out (%0d lost)",
             resets, ing_cells, ing_lost, egc_cells, egc_lost);
    if (ing_cells < 2 * CLEAN_CELLS || egc_cells < 2 * CLEAN_CELLS) begin
      $display("ERROR too few cells passed");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_cell_path");
    end else begin
      $display("FAIL tb_cell_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
