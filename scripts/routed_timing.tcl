# Setup and hold of the routed design in one mode at both corners, with parasitics extracted from the wires.
# Environment: ROUTED_ODB, TIMING_MODE (func, shift, bist), REPORT_DIR. Run it in the router, which reads the
# flow's database. Each mode takes a session of its own, since constraints read later add to earlier ones.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# DESIGN AND PARASITICS
read_db $::env(ROUTED_ODB)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(REPORT_DIR)/routed_$::env(TIMING_MODE).spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# CONSTRAINTS
# Port budgets count from the mean clock arrival, so the tree is marked as built before the file is read.
set mode $::env(TIMING_MODE)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/mrigal_frm.sdc

# REPORTS
set report $::env(REPORT_DIR)/routed_timing_$mode.txt
set out [open $report w]
foreach corner {slow fast} {
  set line [format "mode %-5s corner %-4s setup WNS %7.3f TNS %9.3f hold WNS %7.3f TNS %9.3f" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  puts $line
  puts $out $line
}

# Recovery and removal at the reset pins, the worst of each. In shift the resets come from the ports, whose hold
# paths are false, so that mode has no removal check.
foreach corner {slow fast} {
  set line [format "mode %-5s corner %-4s" $mode $corner]
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -path_group asynchronous -group_path_count 1]
    if {$paths ne {}} {
      append line [format " %s WNS %7.3f" $check [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } elseif {$mode eq "shift" && $check eq "removal"} {
      append line " removal none"
    } else {
      error "routed_timing.tcl: no $check check in mode $mode at the $corner corner"
    }
  }
  puts $line
  puts $out $line
}
close $out
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $report
}
report_checks -corner slow -path_delay max -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
