Deliberate test bug for the fault check: the type compare of the group write is taken out of the patched
RTL, so that a GROUP_WRITE of the type in force again frees the hunt slots of every member and ends a
reservation held by one of them, as in release 1.1.
--- a/build/eco/src/rtl/frm_engine_ctrl.sv
+++ b/build/eco/src/rtl/frm_engine_ctrl.sv
@@ -171,8 +171,7 @@
 
     // The node withdraws a request that has not started when its ring side is reset.
     assign acc_pending = access_state == ACCESS_WAIT && acc_valid;
-    assign group_write = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_GROUP && group_legal
-                       && !group_same;
+    assign group_write = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_GROUP && group_legal;
     assign acc_write   = acc_op == OP_MODE;
     assign reject      = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_MODE && !mode_legal;
 
