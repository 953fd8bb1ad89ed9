# Usage: source from a timing script, then call signoff_session RUN CORNER MODE SDC, RUN being a sign-off run folder.
# Loads the layout in the order of sign-off's own timing sessions: the corner's libraries, sign-off's database, its
# parasitics, the constraints with sign-off's mode variables, and the parasitics once more.
set repository [file dirname [file dirname [file normalize [info script]]]]

proc corner_name {corner} {
  switch $corner {
    slow { return slow_1p08V_125C }
    fast { return fast_1p32V_m40C }
    default { error "unknown corner '$corner', expected slow or fast" }
  }
}

proc corner_libraries {corner} {
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[corner_name $corner].lib]
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  return $libraries
}

proc spef_header {spef key} {
  set channel [open $spef]
  set value ""
  while {[gets $channel line] >= 0 && ![string match *NAME_MAP* $line]} {
    if {[lindex $line 0] eq $key} {
      set value [lrange $line 1 end]
      break
    }
  }
  close $channel
  if {$value eq ""} {
    error "$spef has no $key line"
  }
  return $value
}

proc read_signoff_spef {spef args} {
  sta::set_path_divider [spef_header $spef *DIVIDER]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# A run folder that the fill-aware extraction wrote (scripts/fill_extract.tcl) holds sign-off's timing facts of the
# same layout without fill, so its sessions give other slacks than those facts.
proc fill_model_run {run} {
  return [file exists $run/fill_model.txt]
}

proc signoff_spef {run corner} {
  return $run/parasitics/[corner_name $corner].spef
}

proc signoff_session {run corner mode sdc} {
  set spef [signoff_spef $run $corner]
  set database $run/layout/final.odb
  foreach file [list $database $spef $sdc {*}[corner_libraries $corner]] {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
  suppress_message STA 1212
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $database
  read_signoff_spef $spef

  # CONSTRAINTS
  # The port budgets are placed against the mean clock arrival, which the SDC measures on the parasitics just read.
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER [corner_name $corner]
  set ::SIGNOFF_ROLE $corner
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::env($name) [set ::$name]
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::repository
  uplevel #0 [list source $sdc]
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Read again so that no net keeps the reduced model made while the SDC measured the clock arrivals.
  read_signoff_spef $spef
}
