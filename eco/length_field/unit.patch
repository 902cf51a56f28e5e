--- a/tests/unit/bundle/tb_bundle.sv
+++ b/tests/unit/bundle/tb_bundle.sv
@@ -433,6 +433,7 @@
     int position;
     byte unsigned bytes[$];
     logic [31:0] sum;
+    logic [5:0] length_field;
     if (packet_words.size() < 9) begin
       fail($sformatf("packet of %0d words", packet_words.size()));
       return;
@@ -474,8 +475,10 @@
     if (fold(sum) !== 16'hFFFF) begin
       fail($sformatf("bundle %0d header checksum 0x%04x sums to 0x%04x", bundle, packet_words[2][15:0], fold(sum)));
     end
-    if (packet_words[7][31:16] !== template_word[bundle][7][31:16]) begin
-      fail($sformatf("bundle %0d control word 0x%08x", bundle, packet_words[7]));
+    length_field = (4 + payload < 64) ? 6'(4 + payload) : 6'd0;
+    if (packet_words[7][31:16] !== {template_word[bundle][7][31:22], length_field}) begin
+      fail($sformatf("bundle %0d control word 0x%08x, length field %0d for payload %0d",
+                     bundle, packet_words[7], length_field, payload));
     end
     if (resync[bundle]) begin
       expected_seq[bundle] = packet_words[7][15:0];
