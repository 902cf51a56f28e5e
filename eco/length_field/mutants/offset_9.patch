--- a/rtl/packet_builder.sv
+++ b/rtl/packet_builder.sv
@@ -319,7 +319,7 @@
   // CONTROL LENGTH
   // The length field counts the control word and the payload, which is the UDP length less its
   // 8-byte header. It is 0 from 64 bytes on.
-  assign control_bytes  = udp_length - 16'd8;
+  assign control_bytes  = udp_length - 16'd9;
   assign control_length = (control_bytes < 16'd64) ? control_bytes[5:0] : 6'd0;
 
   // CHECKSUM
