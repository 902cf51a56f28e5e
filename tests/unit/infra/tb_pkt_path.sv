// Packet ingress and egress paths across two unrelated clocks with stalls, resets and the egress holdback.
`timescale 1ps/1ps
module tb_pkt_path;

  localparam int PKT_PERIOD = 16000;
  localparam int MAX_ID     = 8192;
  localparam int MAX_BEATS  = 64;

  int core_period = 12000;
  int errors      = 0;
  int random_mode = 0;

  logic clk_pkt = 1'b0;
  logic clk_core = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pkt_sync_n;
  logic rst_core_sync_n;
  time  last_reset_end = 0;
  time  last_core_reset_end = 0;
  logic reset_active = 1'b0;
  logic core_reset_active = 1'b0;

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
  end

  always #(PKT_PERIOD / 2) clk_pkt = ~clk_pkt;
  always #(core_period / 2) clk_core = ~clk_core;

  reset_sync u_pkt_reset (.clk(clk_pkt), .rst_in_n(rst_pkt_n), .scan_mode(1'b0), .rst_out_n(rst_pkt_sync_n));
  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(1'b0), .rst_out_n(rst_core_sync_n));

  function automatic logic recent_reset(input time since);
    return reset_active || (last_reset_end + 64'd3_000_000 >= since);
  endfunction

  function automatic logic recent_core_reset(input time since);
    return core_reset_active || (last_core_reset_end + 64'd3_000_000 >= since);
  endfunction

  // DUT: INGRESS
  logic        pkt_in_valid;
  logic        pkt_in_ready;
  logic [15:0] pkt_in_data;
  logic        pkt_in_sop;
  logic        pkt_in_eop;
  logic        pkt_in_odd;
  logic        in_wr_valid;
  logic        in_wr_ready;
  logic [31:0] in_wr_data;
  logic        in_wr_sop;
  logic        in_wr_eop;
  logic [2:0]  in_wr_nbytes;
  logic [5:0]  in_wr_level;
  logic        in_wr_xrst;
  logic        in_rd_valid;
  logic        in_rd_ready;
  logic [31:0] in_rd_data;
  logic        in_rd_sop;
  logic        in_rd_eop;
  logic [2:0]  in_rd_nbytes;
  logic        in_rd_xrst;

  pkt_rx u_pkt_rx (
    .clk(clk_pkt), .rst_n(rst_pkt_sync_n),
    .pkt_in_valid(pkt_in_valid), .pkt_in_ready(pkt_in_ready), .pkt_in_data(pkt_in_data),
    .pkt_in_sop(pkt_in_sop), .pkt_in_eop(pkt_in_eop), .pkt_in_odd(pkt_in_odd),
    .wr_valid(in_wr_valid), .wr_ready(in_wr_ready), .wr_data(in_wr_data), .wr_sop(in_wr_sop),
    .wr_eop(in_wr_eop), .wr_nbytes(in_wr_nbytes), .wr_level(in_wr_level), .wr_xrst(in_wr_xrst)
  );

  pkt_fifo u_in_fifo (
    .scan_en(1'b0),
    .wr_clk(clk_pkt), .wr_rst_n(rst_pkt_sync_n), .wr_valid(in_wr_valid), .wr_ready(in_wr_ready),
    .wr_data(in_wr_data), .wr_sop(in_wr_sop), .wr_eop(in_wr_eop), .wr_nbytes(in_wr_nbytes),
    .wr_level(in_wr_level), .wr_xrst(in_wr_xrst),
    .rd_clk(clk_core), .rd_rst_n(rst_core_sync_n), .rd_valid(in_rd_valid), .rd_ready(in_rd_ready),
    .rd_data(in_rd_data), .rd_sop(in_rd_sop), .rd_eop(in_rd_eop), .rd_nbytes(in_rd_nbytes),
    .rd_xrst(in_rd_xrst)
  );

  // DUT: EGRESS
  logic        eg_wr_valid;
  logic        eg_wr_ready;
  logic [31:0] eg_wr_data;
  logic        eg_wr_sop;
  logic        eg_wr_eop;
  logic [2:0]  eg_wr_nbytes;
  logic        eg_wr_xrst;
  logic        eg_rd_valid;
  logic        eg_rd_ready;
  logic [31:0] eg_rd_data;
  logic        eg_rd_sop;
  logic        eg_rd_eop;
  logic [2:0]  eg_rd_nbytes;
  logic        eg_rd_xrst;
  logic        pkt_out_valid;
  logic        pkt_out_ready;
  logic [15:0] pkt_out_data;
  logic        pkt_out_sop;
  logic        pkt_out_eop;
  logic        pkt_out_odd;

  /* verilator lint_off PINCONNECTEMPTY */
  pkt_fifo u_eg_fifo (
    .scan_en(1'b0),
    .wr_clk(clk_core), .wr_rst_n(rst_core_sync_n), .wr_valid(eg_wr_valid), .wr_ready(eg_wr_ready),
    .wr_data(eg_wr_data), .wr_sop(eg_wr_sop), .wr_eop(eg_wr_eop), .wr_nbytes(eg_wr_nbytes),
    .wr_level(), .wr_xrst(eg_wr_xrst),
    .rd_clk(clk_pkt), .rd_rst_n(rst_pkt_sync_n), .rd_valid(eg_rd_valid), .rd_ready(eg_rd_ready),
    .rd_data(eg_rd_data), .rd_sop(eg_rd_sop), .rd_eop(eg_rd_eop), .rd_nbytes(eg_rd_nbytes),
    .rd_xrst(eg_rd_xrst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pkt_tx u_pkt_tx (
    .clk(clk_pkt), .rst_n(rst_pkt_sync_n),
    .rd_valid(eg_rd_valid), .rd_ready(eg_rd_ready), .rd_data(eg_rd_data), .rd_sop(eg_rd_sop),
    .rd_eop(eg_rd_eop), .rd_nbytes(eg_rd_nbytes), .rd_xrst(eg_rd_xrst),
    .pkt_out_valid(pkt_out_valid), .pkt_out_ready(pkt_out_ready), .pkt_out_data(pkt_out_data),
    .pkt_out_sop(pkt_out_sop), .pkt_out_eop(pkt_out_eop), .pkt_out_odd(pkt_out_odd)
  );

  // INGRESS SOURCE
  // Beat k of packet n carries {n[7:0], k[7:0]}.
  int   src_id = 0;
  int   src_beat = 0;
  int   src_length = 1;
  logic src_in_pkt = 1'b0;
  logic src_odd = 1'b0;
  time  src_sop_time [MAX_ID];
  int   src_sent_beats [MAX_ID];   // beats accepted at the port
  logic src_last_odd [MAX_ID];

  initial begin
    pkt_in_valid = 1'b0;
    pkt_in_data  = 16'd0;
    pkt_in_sop   = 1'b0;
    pkt_in_eop   = 1'b0;
    pkt_in_odd   = 1'b0;
    for (int i = 0; i < MAX_ID; i++) begin
      src_sent_beats[i] = 0;
    end
  end

  always @(posedge clk_pkt) begin
    automatic int   id = src_id;
    automatic int   beat = src_beat;
    automatic logic in_pkt = src_in_pkt;
    automatic int   length = src_length;
    automatic logic odd = src_odd;
    if (pkt_in_valid && pkt_in_ready && in_pkt && !(pkt_in_data == 16'hFFFF && !pkt_in_sop)) begin
      if (pkt_in_sop) begin
        src_sop_time[id] = $time;
      end
      src_sent_beats[id] = beat + 1;
      src_last_odd[id]   = pkt_in_odd;
      if (beat == length - 1) begin
        in_pkt = 1'b0;
        id++;
      end else begin
        beat++;
      end
    end
    if (!pkt_in_valid || pkt_in_ready) begin
      if (random_mode != 0 && $urandom_range(0, 99) < 20) begin
        pkt_in_valid <= 1'b0;
      end else if (!in_pkt && random_mode != 0 && $urandom_range(0, 99) < 5) begin
        // a beat outside any packet
        pkt_in_valid <= 1'b1;
        pkt_in_sop   <= 1'b0;
        pkt_in_eop   <= 1'b0;
        pkt_in_odd   <= 1'b0;
        pkt_in_data  <= 16'hFFFF;
      end else begin
        if (!in_pkt) begin
          in_pkt = 1'b1;
          beat = 0;
          length = $urandom_range(1, MAX_BEATS);
          odd = $urandom_range(0, 1);
        end else if (random_mode != 0 && beat > 0 && $urandom_range(0, 999) < 10) begin
          // cut this packet short with a new one
          id++;
          beat = 0;
          length = $urandom_range(1, MAX_BEATS);
          odd = $urandom_range(0, 1);
        end
        pkt_in_valid <= 1'b1;
        pkt_in_sop   <= (beat == 0);
        pkt_in_eop   <= (beat == length - 1);
        pkt_in_odd   <= (beat == length - 1) && odd;
        pkt_in_data  <= {8'(id), 8'(beat)};
      end
    end
    src_id     <= id;
    src_beat   <= beat;
    src_in_pkt <= in_pkt;
    src_length <= length;
    src_odd    <= odd;
  end

  // INGRESS CHECK (core side)
  int   ing_stall = 0;
  int   ing_pkts = 0;
  int   ing_short = 0;
  int   ing_expect = 0;
  int   ing_id = -1;
  int   ing_beats = 0;
  logic ing_in_pkt = 1'b0;
  logic ing_after_reset = 1'b1;

  task automatic ing_beat(input logic [15:0] data);
    if (int'(data[15:8]) != (ing_id & 255) || int'(data[7:0]) != ing_beats) begin
      $display("ERROR ingress: packet %0d beat %0d holds %h", ing_id, ing_beats, data);
      errors++;
    end
    ing_beats++;
  endtask

  always @(posedge clk_core) begin
    if (ing_stall > 0) begin
      ing_stall <= ing_stall - 1;
    end else if (random_mode != 0 && $urandom_range(0, 999) < 3) begin
      ing_stall <= $urandom_range(20, 250);
    end
    in_rd_ready <= (random_mode == 0) ? 1'b1 : (ing_stall == 0 && $urandom_range(0, 99) < 70);
    if (in_rd_xrst) begin
      ing_after_reset <= 1'b1;
      ing_in_pkt      <= 1'b0;
    end
    if (in_rd_valid && in_rd_ready) begin
      automatic int   beats = in_rd_eop ? ((in_rd_nbytes <= 3'd2) ? 1 : 2) : 2;
      automatic logic odd = in_rd_eop && (in_rd_nbytes == 3'd1 || in_rd_nbytes == 3'd3);
      if (ing_after_reset && !in_rd_sop) begin
        $display("ERROR ingress: first word after a reset has no sop");
        errors++;
      end
      ing_after_reset <= 1'b0;
      if (in_rd_sop) begin
        automatic int low = ing_expect & ~255;
        automatic int id = low | int'(in_rd_data[31:24]);
        if (id < ing_expect) begin
          id += 256;
        end
        if (ing_in_pkt) begin
          $display("ERROR ingress: packet %0d has no eop", ing_id);
          errors++;
        end
        for (int i = ing_expect; i < id; i++) begin
          if (src_sent_beats[i] != 0 && !recent_reset(src_sop_time[i])) begin
            $display("ERROR ingress: packet %0d lost without a reset", i);
            errors++;
          end
        end
        ing_id = id;
        ing_beats = 0;
        ing_in_pkt <= 1'b1;
        ing_expect <= id + 1;
      end
      if (in_rd_sop || ing_in_pkt) begin
        if (!in_rd_eop && in_rd_nbytes != 3'd4) begin
          $display("ERROR ingress: nbytes %0d inside a packet", in_rd_nbytes);
          errors++;
        end
        ing_beat(in_rd_data[31:16]);
        if (beats == 2) begin
          ing_beat(in_rd_data[15:0]);
        end
        if (in_rd_eop) begin
          ing_in_pkt <= 1'b0;
          ing_pkts <= ing_pkts + 1;
          if (ing_beats != src_sent_beats[ing_id]) begin
            if (ing_beats > src_sent_beats[ing_id] || !recent_reset(src_sop_time[ing_id])) begin
              $display("ERROR ingress: packet %0d has %0d beats, %0d were sent", ing_id, ing_beats, src_sent_beats[ing_id]);
              errors++;
            end
            ing_short <= ing_short + 1;
          end else if (odd != src_last_odd[ing_id]) begin
            $display("ERROR ingress: packet %0d odd end %0d, sent %0d", ing_id, odd, src_last_odd[ing_id]);
            errors++;
          end
        end
      end
    end
  end

  // EGRESS SOURCE (core side)
  // Word w of packet n carries beats 2w and 2w+1, each {n[7:0], beat[7:0]}.
  int   egs_id = 0;
  int   egs_word = 0;
  int   egs_words = 1;
  int   egs_last_bytes = 4;
  int   egs_hold_word = -1;        // stop before this word of the packet (directed test)
  time  egs_start_time [MAX_ID];
  int   egs_accepted [MAX_ID];     // words of the packet accepted by the FIFO
  int   egs_total_beats [MAX_ID];
  int   egs_last_bytes_arr [MAX_ID];

  initial begin
    for (int i = 0; i < MAX_ID; i++) begin
      egs_accepted[i] = 0;
      egs_total_beats[i] = 0;
    end
  end

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      eg_wr_valid <= 1'b0;
      eg_wr_data  <= 32'd0;
      eg_wr_sop   <= 1'b0;
      eg_wr_eop   <= 1'b0;
      eg_wr_nbytes <= 3'd4;
      if (egs_word != 0) begin
        egs_id <= egs_id + 1;
      end
      egs_word <= 0;
    end else begin
      automatic int id = egs_id;
      automatic int word = egs_word;
      automatic int words = egs_words;
      automatic int last_bytes = egs_last_bytes;
      if (eg_wr_valid && eg_wr_ready) begin
        egs_accepted[id] = word + 1;
        if (word == words - 1) begin
          id++;
          word = 0;
        end else begin
          word++;
        end
      end
      if (!eg_wr_valid || eg_wr_ready) begin
        if ((random_mode != 0 && $urandom_range(0, 99) < 30) || word == egs_hold_word) begin
          eg_wr_valid <= 1'b0;
        end else begin
          automatic int b0 = 2 * word;
          if (word == 0) begin
            words = $urandom_range(1, 30);
            last_bytes = $urandom_range(1, 4);
            egs_start_time[id] = $time;
            egs_accepted[id] = 0;
            egs_total_beats[id] = 2 * (words - 1) + ((last_bytes <= 2) ? 1 : 2);
            egs_last_bytes_arr[id] = last_bytes;
          end
          eg_wr_valid  <= 1'b1;
          eg_wr_sop    <= (word == 0);
          eg_wr_eop    <= (word == words - 1);
          eg_wr_nbytes <= (word == words - 1) ? 3'(last_bytes) : 3'd4;
          eg_wr_data   <= {8'(id), 8'(b0), 8'(id), 8'(b0 + 1)};
        end
      end
      egs_id         <= id;
      egs_word       <= word;
      egs_words      <= words;
      egs_last_bytes <= last_bytes;
    end
  end

  // EGRESS CHECK (packet port)
  int   egc_pkts = 0;
  int   egc_cut = 0;
  int   egc_expect = 0;
  int   egc_id = -1;
  int   egc_beats = 0;
  logic egc_in_pkt = 1'b0;
  logic egc_held = 1'b0;
  logic [18:0] egc_held_beat;
  int   egc_total_beats = 0;

  always @(posedge clk_pkt) begin
    pkt_out_ready <= (random_mode == 0) ? 1'b1 : ($urandom_range(0, 99) < 75);
    if (!rst_pkt_sync_n) begin
      egc_held   <= 1'b0;
      egc_in_pkt <= 1'b0;
    end else begin
      if (egc_held && (!pkt_out_valid || {pkt_out_data, pkt_out_sop, pkt_out_eop, pkt_out_odd} != egc_held_beat)) begin
        $display("ERROR egress: beat withdrawn or changed before it was taken");
        errors++;
      end
      egc_held      <= pkt_out_valid && !pkt_out_ready;
      egc_held_beat <= {pkt_out_data, pkt_out_sop, pkt_out_eop, pkt_out_odd};

      // holdback: a beat that does not end its packet is shown only with the next beat in hand
      if (pkt_out_valid && !pkt_out_eop && egc_id >= 0) begin
        automatic int id = pkt_out_sop ? ((egc_expect & ~255) | int'(pkt_out_data[15:8])) : egc_id;
        automatic int beat = int'(pkt_out_data[7:0]);
        if (pkt_out_sop && id < egc_expect) begin
          id += 256;
        end
        if (egs_accepted[id] <= (beat + 1) / 2 && !recent_core_reset(egs_start_time[id])) begin
          $display("ERROR egress: packet %0d beat %0d shown before the next word was written", id, beat);
          errors++;
        end
      end

      if (pkt_out_valid && pkt_out_ready) begin
        if (pkt_out_sop) begin
          automatic int id = (egc_expect & ~255) | int'(pkt_out_data[15:8]);
          if (id < egc_expect) begin
            id += 256;
          end
          if (egc_in_pkt) begin
            $display("ERROR egress: packet %0d has no eop", egc_id);
            errors++;
          end
          for (int i = egc_expect; i < id; i++) begin
            if (!recent_reset(egs_start_time[i])) begin
              $display("ERROR egress: packet %0d lost without a reset", i);
              errors++;
            end
          end
          egc_id = id;
          egc_beats = 0;
          egc_in_pkt = 1'b1;
          egc_expect <= id + 1;
        end
        if (!egc_in_pkt) begin
          $display("ERROR egress: beat outside a packet");
          errors++;
        end else begin
          if (int'(pkt_out_data[15:8]) != (egc_id & 255) || int'(pkt_out_data[7:0]) != (egc_beats & 255)) begin
            $display("ERROR egress: packet %0d beat %0d holds %h", egc_id, egc_beats, pkt_out_data);
            errors++;
          end
          egc_beats++;
          egc_total_beats++;
          if (pkt_out_eop) begin
            automatic int total = egs_total_beats[egc_id];
            automatic logic odd_expected = (egc_beats == total) && (egs_last_bytes_arr[egc_id] % 2 == 1);
            egc_in_pkt = 1'b0;
            egc_pkts <= egc_pkts + 1;
            if (egc_beats != total) begin
              egc_cut <= egc_cut + 1;
              if (!recent_core_reset(egs_start_time[egc_id])) begin
                $display("ERROR egress: packet %0d ended after %0d of %0d beats without a core reset", egc_id, egc_beats, total);
                errors++;
              end
            end
            if (pkt_out_odd != odd_expected) begin
              $display("ERROR egress: packet %0d odd %0d, expected %0d", egc_id, pkt_out_odd, odd_expected);
              errors++;
            end
          end
        end
      end
    end
  end

  // RESETS
  task automatic pulse_reset(input int which, input int length_ps);
    reset_active = 1'b1;
    if (which != 1) rst_pkt_n = 1'b0;
    if (which != 0) begin
      rst_core_n = 1'b0;
      core_reset_active = 1'b1;
    end
    #(length_ps);
    rst_pkt_n = 1'b1;
    rst_core_n = 1'b1;
    last_reset_end = $time;
    if (which != 0) begin
      last_core_reset_end = $time;
    end
    reset_active = 1'b0;
    core_reset_active = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #20_000_000_000;
    $display("FAIL tb_pkt_path: timeout");
    $finish;
  end

  initial begin
    int seed;
    int resets;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #100000;
    rst_pkt_n = 1'b1;
    rst_core_n = 1'b1;

    // clean run
    wait (ing_pkts >= 100 && egc_pkts >= 100);
    #10_000_000;
    if (ing_short != 0 || egc_cut != 0) begin
      $display("ERROR clean run cut packets (%0d in, %0d out)", ing_short, egc_cut);
      errors++;
    end
    $display("clean run: %0d packets in, %0d packets out", ing_pkts, egc_pkts);

    // holdback and the truncated end on a core reset
    begin
      automatic int cut_before = egc_cut;
      automatic int beats_before;
      wait (eg_wr_valid && eg_wr_ready && eg_wr_eop);
      egs_hold_word = 3;
      #5_000_000;
      beats_before = egc_total_beats;
      #2_000_000;
      if (egc_total_beats != beats_before || !egc_in_pkt || egc_beats != 5) begin
        $display("ERROR holdback: %0d beats of the stalled packet sent, expected 5", egc_beats);
        errors++;
      end
      egs_hold_word = 0;
      pulse_reset(1, 320_000);
      #2_000_000;
      if (egc_cut != cut_before + 1 || egc_in_pkt || egc_beats != 6) begin
        $display("ERROR holdback: the stalled packet was not ended with its held beat by the core reset");
        errors++;
      end
      $display("holdback: packet ended after %0d beats on the core reset", egc_beats);
      egs_hold_word = -1;
    end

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
    $display("random run: %0d resets, %0d packets in (%0d short), %0d packets out (%0d cut)",
             resets, ing_pkts, ing_short, egc_pkts, egc_cut);
    if (errors == 0) begin
      $display("PASS tb_pkt_path");
    end else begin
      $display("FAIL tb_pkt_path: %0d errors", errors);
    end
    $finish;
  end

endmodule
