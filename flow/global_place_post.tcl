# The chains are stitched first, so that the trees below also reach the scan enable pins, and the spares come
# last, so that no chain takes their flops.
set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/tie_share.tcl
source $flow_dir/fanout_trees.tcl
source $flow_dir/spares.tcl
