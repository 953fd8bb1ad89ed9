# One round of timing repair on the routed database, in the mode named by SIGNOFF_MODE. It runs through the flow's
# Makefile (target run, RUN_SCRIPT), so that the flow's settings and libraries apply. ECO_INPUT and ECO_OUTPUT
# name databases in the results folder, and ECO_SPEF_DIR may hold sign-off's slow.spef and fast.spef.
source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
# The flow's own constraints file was written in func, so the round reads the design without it and takes the
# constraints of its mode alone.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)

# PARASITICS
# Sign-off's own extraction is taken where it is given, else the routed wires are extracted here at nominal RC.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$::env(SIGNOFF_MODE).spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_line {label} {
  set fields {}
  foreach corner {slow fast} {
    lappend fields [format "%s setup %.3f hold %.3f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts "eco: $::env(SIGNOFF_MODE) $label: [join $fields {, }]"
}
timing_line before

# CELLS BEFORE REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Plain fill makes room for the repairs. Decap stays, since the wires were routed around it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement

# CHANGED NETS
# A net keeps its old wires unless they are destroyed, so every net on a new, resized or moved cell is routed anew.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets routed again"

# ROUTING
global_route -end_incremental
if {$changed_cells > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_$::env(SIGNOFF_MODE)_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_$::env(SIGNOFF_MODE)_drc.rpt -verbose 1
  }
  check_antennas
}
if {![design_is_routed]} {
  error "eco.tcl: nets are left unrouted after the $::env(SIGNOFF_MODE) round"
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {$changed_cells > 0} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$::env(SIGNOFF_MODE)_after.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
timing_line after

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
