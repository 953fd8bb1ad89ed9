# Usage: openroad -exit scripts/view_timing.tcl, with LAYOUT_DB, SPEF, TIMING_MODE, TIMING_CORNER (slow or fast),
# TIMING_SDC and SLACK_FILE set. Times the final layout in one mode at one corner with one constraints file, as
# sign-off does, and writes the worst setup and hold slack of every path group to SLACK_FILE. Port paths get
# groups of their own for each clock, so that a budget shows even where register paths are worse.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

# LIBRARIES, LAYOUT AND PARASITICS
set corner $::env(TIMING_CORNER)
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default { error "view_timing.tcl: unknown corner $corner" }
}
read_liberty $platform/lib/$cell_lib.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  group_path -name inputs_$clock -from [all_inputs] -to [get_clocks $clock]
  group_path -name outputs_$clock -from [get_clocks $clock] -to [all_outputs]
}

# SLACKS
proc group_slacks {side} {
  with_output_to_variable report [list report_checks -path_delay $side -format slack_only -digits 4]
  set slacks {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s*$} $line - group slack]} {
      dict set slacks $group $slack
    }
  }
  if {![dict size $slacks]} {
    error "view_timing.tcl: no group slack in report_checks -format slack_only:\n$report"
  }
  return $slacks
}

set out [open $::env(SLACK_FILE) w]
foreach {side check} {max setup min hold} {
  puts $out [format "%s worst %.4f" $check [sta::worst_slack -$side]]
  dict for {group slack} [group_slacks $side] {
    puts $out "$check $group $slack"
  }
}
close $out
puts "view_timing: $::env(TIMING_MODE) $corner [file tail $::env(TIMING_SDC)] done"
