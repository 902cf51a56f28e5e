--- a/rtl/packet_builder.sv
+++ b/rtl/packet_builder.sv
@@ -97,6 +97,8 @@
   logic [16:0]        checksum_sum;
   logic [15:0]        checksum;
   logic [15:0]        control_high;
+  logic [15:0]        control_bytes;     // control word and payload
+  logic [5:0]         control_length;
   logic [31:0]        control_word;
 
   // ISSUE
@@ -314,6 +316,12 @@
     end
   end
 
+  // CONTROL LENGTH
+  // The length field counts the control word and the payload, which is the UDP length less its
+  // 8-byte header. It is 0 from 64 bytes on.
+  assign control_bytes  = udp_length - 16'd8;
+  assign control_length = (control_bytes < 16'd64) ? control_bytes[5:0] : 6'd0;
+
   // CHECKSUM
   // Word 7 is read on port 0 with word 0. Its data comes two cycles before word 2 can, which
   // leaves one register stage for the sum and one for the end-around carry.
@@ -327,7 +335,7 @@
       base_pipe <= {base_pipe[1:0], issue && issue_template && issue_index == 4'd0};
       if (base_pipe[2]) begin
         checksum_sum <= 17'(tpl_p0_rdata[15:0]) + 17'(total_length);
-        control_high <= tpl_p0_rdata[31:16];
+        control_high <= {tpl_p0_rdata[31:22], control_length};
       end
       checksum <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
     end
