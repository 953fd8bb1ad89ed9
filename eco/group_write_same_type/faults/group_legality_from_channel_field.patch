Deliberate test bug for the fault check: the legality of a group write is judged on argument bits 8:2, the
channel's group field that the mode write checks read, in place of the group field, bits 6:0, so that a
GROUP_WRITE of group 84 to 127 with bits 8:7 at 0 ends DONE instead of ERROR.
--- a/build/eco/src/rtl/frm_engine_ctrl.sv
+++ b/build/eco/src/rtl/frm_engine_ctrl.sv
@@ -92,7 +92,7 @@
     assign chan_group_type = group_type_wide[acc_chan[8:2]];
     assign chan_legal      = acc_chan[8:2] < GROUPS && !(chan_group_type && acc_chan[1:0] == 2'd3);
     assign mode_legal      = chan_legal && !(acc_data[2] && acc_data[1] != chan_group_type);
-    assign group_legal     = acc_chan[6:0] < GROUPS;
+    assign group_legal     = acc_chan[8:2] < GROUPS;
     // A write that leaves the group's type as it is ends DONE and frees nothing in the hunt.
     assign group_same      = group_type_wide[acc_chan[6:0]] == acc_data[0];
 
