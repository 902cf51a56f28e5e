--- a/rtl/packet_builder.sv
+++ b/rtl/packet_builder.sv
@@ -335,7 +335,7 @@
       base_pipe <= {base_pipe[1:0], issue && issue_template && issue_index == 4'd0};
       if (base_pipe[2]) begin
         checksum_sum <= 17'(tpl_p0_rdata[15:0]) + 17'(total_length);
-        control_high <= {tpl_p0_rdata[31:22], control_length};
+        control_high <= {tpl_p0_rdata[31:22], 1'b0, control_length[4:0]};
       end
       checksum <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
     end
