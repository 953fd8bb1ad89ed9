--- a/rtl/frm_engine_ctrl.sv
+++ b/rtl/frm_engine_ctrl.sv
@@ -21,7 +21,7 @@
     input  logic        acc_take,
     input  logic        acc_result,
     output logic [83:0] group_type,
-    output logic        group_write,    // the group of acc_chan[6:0] takes its new type at this edge
+    output logic        group_write,    // the group of acc_chan[6:0] changes its type at this edge
 
     // REGISTERS
     input  logic        drop_unready,
@@ -86,12 +86,15 @@
     logic         chan_legal;
     logic         mode_legal;
     logic         group_legal;
+    logic         group_same;
 
     assign group_type_wide = {44'd0, group_type};
     assign chan_group_type = group_type_wide[acc_chan[8:2]];
     assign chan_legal      = acc_chan[8:2] < GROUPS && !(chan_group_type && acc_chan[1:0] == 2'd3);
     assign mode_legal      = chan_legal && !(acc_data[2] && acc_data[1] != chan_group_type);
     assign group_legal     = acc_chan[6:0] < GROUPS;
+    // A write that leaves the group's type as it is ends DONE and frees nothing in the hunt.
+    assign group_same      = group_type_wide[acc_chan[6:0]] == acc_data[0];
 
     // ACCESS SEQUENCE
     typedef enum logic [1:0] {
@@ -168,7 +171,8 @@
 
     // The node withdraws a request that has not started when its ring side is reset.
     assign acc_pending = access_state == ACCESS_WAIT && acc_valid;
-    assign group_write = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_GROUP && group_legal;
+    assign group_write = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_GROUP && group_legal
+                       && !group_same;
     assign acc_write   = acc_op == OP_MODE;
     assign reject      = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_MODE && !mode_legal;
 
