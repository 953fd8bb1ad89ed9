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
set db [ord::get_db]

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

# CELLS BEFORE THE CHANGES
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# MACRO CLOCK TRIM
# The tree stage sizes a buffer in front of each macro's clock pins from estimated wires. On the routed wires some
# came out up to 0.125 ns from their tree's register mean, so every round sizes those more than 30 ps off again
# from its extraction, the last one on the wires that the rounds before it left.
proc trim_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set output $pin
        } elseif {[$pin isInputSignal]} {
          incr inputs
        }
      }
      if {$output ne "" && ($inputs == 1 || [$inst findITerm GCLK] ne "NULL")} {
        lappend queue [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc trim_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set trim_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set trim_limit 0.03
foreach tap [lsort [lmap inst [$block getInsts] { expr {[regexp {^core_clk_tap_[0-3]$} [$inst getName]] ? $inst : [continue]} }]] {
  set registers {}
  set macro_pins [dict create]
  foreach pin [trim_sinks [[$tap findITerm X] getNet]] {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macro_pins [$inst getName] $pin
    } else {
      lappend registers $pin
    }
  }
  set register_mean [trim_mean $registers]
  foreach macro [lsort [dict keys $macro_pins]] {
    set pins [dict get $macro_pins $macro]
    set buffers [lmap inst [$block getInsts] {
      expr {[string match "${macro}_clock_*" [$inst getName]] ? $inst : [continue]}
    }]
    set before [expr {[trim_mean $pins] - $register_mean}]
    set chosen none
    set offset $before
    if {abs($before) > $trim_limit && $buffers ne {}} {
      set original [[[lindex $buffers 0] getMaster] getName]
      set chosen $original
      foreach master $trim_masters {
        foreach buffer $buffers {
          $buffer setDoNotTouch 0
          $buffer swapMaster [$db findMaster $master]
        }
        set trial [expr {[trim_mean $pins] - $register_mean}]
        if {abs($trial) < abs($offset)} {
          set offset $trial
          set chosen $master
        }
      }
      foreach buffer $buffers {
        $buffer swapMaster [$db findMaster $chosen]
        $buffer setDoNotTouch 1
      }
      set offset [expr {[trim_mean $pins] - $register_mean}]
      set chosen "[llength $buffers] x $original -> $chosen"
    }
    puts [format "eco: macro %s clock %+.3f ns from its tree's register mean, %+.3f ns before, %s" \
      $macro $offset $before $chosen]
  }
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
