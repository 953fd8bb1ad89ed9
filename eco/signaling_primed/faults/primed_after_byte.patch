Deliberate test bug for the fault check: the signaling compare takes primed from the byte's result context again,
as in release 1.4, so that an SF byte that completes timeslot 23 of frame 5 or 11 and then loses frame reports the
loss without the signaling change, and the byte whose wrap sets primed raises a signaling change.
--- a/build/primed/src/rtl/frm_crc_mf.sv
+++ b/build/primed/src/rtl/frm_crc_mf.sv
@@ -508,6 +508,6 @@
 
     // The completed timeslot ends before any wrap or F bit of the byte, so its write is judged with primed as the
     // byte found it.
-    assign sig_primed = primed;
+    assign sig_primed = next_ctx[1];
 
 endmodule
