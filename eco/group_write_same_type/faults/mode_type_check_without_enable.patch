Deliberate test bug for the fault check: the type check of a mode write no longer looks at en, so that a
MODE_WRITE with en at 0 and the type bit of the other line type ends ERROR, is counted in register 3 and
leaves the member enabled with its hunt slot.
--- a/build/eco/src/rtl/frm_engine_ctrl.sv
+++ b/build/eco/src/rtl/frm_engine_ctrl.sv
@@ -91,7 +91,7 @@
     assign group_type_wide = {44'd0, group_type};
     assign chan_group_type = group_type_wide[acc_chan[8:2]];
     assign chan_legal      = acc_chan[8:2] < GROUPS && !(chan_group_type && acc_chan[1:0] == 2'd3);
-    assign mode_legal      = chan_legal && !(acc_data[2] && acc_data[1] != chan_group_type);
+    assign mode_legal      = chan_legal && acc_data[1] == chan_group_type;
     assign group_legal     = acc_chan[6:0] < GROUPS;
     // A write that leaves the group's type as it is ends DONE and frees nothing in the hunt.
     assign group_same      = group_type_wide[acc_chan[6:0]] == acc_data[0];
