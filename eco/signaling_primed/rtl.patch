--- a/rtl/frm_crc_mf.sv
+++ b/rtl/frm_crc_mf.sv
@@ -506,6 +506,8 @@
         end
     end
 
-    assign sig_primed = next_ctx[1];
+    // The completed timeslot ends before any wrap or F bit of the byte, so its write is judged with primed as the
+    // byte found it.
+    assign sig_primed = primed;
 
 endmodule
