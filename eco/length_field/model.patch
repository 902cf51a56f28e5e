--- a/model/amux_ref_pkg.sv
+++ b/model/amux_ref_pkg.sv
@@ -984,6 +984,7 @@
       int b;
       int total_length;
       int payload;
+      bit [5:0] control_length;
       int limit;
       int pos;
       bit [15:0] seq;
@@ -1041,8 +1042,15 @@
       if ({p[24], p[25]} != 16'(12 + payload) || {p[26], p[27]} != 16'h0000)
         fail($sformatf("pkt_out: bundle %0d UDP length/checksum %08x (payload %0d)", b,
                        octets_word(p, 24), payload));
-      if ({p[28], p[29]} != template_word[b][7][31:16])
-        fail($sformatf("pkt_out: bundle %0d control word %04x", b, {p[28], p[29]}));
+
+      // control word
+      control_length = (4 + payload < 64) ? 6'(4 + payload) : 6'd0;
+      if ({p[28], p[29][7:6]} != template_word[b][7][31:22])
+        fail($sformatf("pkt_out: bundle %0d control word %04x, template bits [31:22] %03x", b,
+                       {p[28], p[29]}, template_word[b][7][31:22]));
+      if (p[29][5:0] != control_length)
+        fail($sformatf("pkt_out: bundle %0d control word length %0d, expected %0d (payload %0d)",
+                       b, p[29][5:0], control_length, payload));
       seq = {p[30], p[31]};
       if (cut_ok) begin
         // built before the core reset: its sequence belongs to the old count
