--- a/tb/amux_tb.sv
+++ b/tb/amux_tb.sv
@@ -1792,6 +1792,7 @@
     check_counters("timers");
     closed_queue_full(used);
     check_counters("timers after the full closed queue");
+    length_field_packets();
   endtask
 
   // With the MAC stopped, one long packet holds the builder and 31 packets of one entry each
@@ -1848,6 +1849,56 @@
     #(2000.0);
   endtask
 
+  // Bundle 1, which the timer phases leave free, sends one packet for each payload size, made of
+  // whole entries of connection 1. Template word 7 has ones in bits [21:16], so a control word
+  // that still carries them fails at every size but 59 bytes.
+  task automatic length_field_packets();
+    int payloads[4];
+    int b;
+    payloads = '{5, 59, 60, 512};
+    b = 1;
+    sb.make_template(b);
+    sb.template_word[b][7][21:16] = 6'h3F;
+    for (int w = 0; w < 8; w++) post_write(REG_TEMPLATE + 16'(8 * b + w), sb.template_word[b][w]);
+    post_write(REG_BUNDLE_CFG + 16'(b), 32'h8000_0000);
+    post_write(REG_CONN_CFG + 16'(b), {1'b1, 25'd0, 6'(b)});
+    post_write(REG_TICK_DIV, 32'd9);
+    post_write(REG_BUNDLE_TIMEOUT, 32'd20);
+    u_ring.flush();
+    u_pkt_out.mode = 0;
+    u_rr.arm();
+    foreach (payloads[k]) begin
+      int left;
+      int packets_before;
+      realtime t0;
+
+      // entries of 49 bytes while at least 5 bytes are left for the last one
+      left = payloads[k];
+      u_rr.expect_packet(b);
+      while (left > 0) begin
+        int entry;
+        octets_t m;
+        entry = (left <= 49) ? left : (left - 49 >= 5) ? 49 : left - 5;
+        m = sb.sender[b].build(entry - 5);
+        sb.sender[b].queue_minicell(m);
+        u_rr.expect_entry(b, b, m);
+        left -= entry;
+      end
+
+      // short payloads close by timer, 512 bytes by size well before it
+      if (payloads[k] == 512) reg_write(REG_BUNDLE_TIMEOUT, 32'd200);
+      packets_before = sb.packets_seen;
+      flush_sender(b);
+      wait_forward_idle();
+      t0 = $realtime;
+      while (sb.packets_seen == packets_before && $realtime < t0 + 30000.0) #(100.0);
+      if (sb.packets_seen != packets_before + 1)
+        sb.fail($sformatf("length field: %0d packets for the %0d-byte payload",
+                          sb.packets_seen - packets_before, payloads[k]));
+    end
+    u_rr.finish("length field");
+  endtask
+
   // RUN: SHARED BUNDLE
   // Connections 3 and 35 share bundle 3 with CID 8, and 4 and 36 share bundle 4 with CID 9.
   task automatic run_shared_bundle();
