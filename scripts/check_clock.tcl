# Usage: openroad -exit scripts/check_clock.tcl, with LAYOUT_DEF set to the routed DEF, and optionally CLOCK_SPEF
# (parasitics of the slow corner; extracted here when unset), CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT in ns.
# Exits 1 when a limit is missed and 2 when the check cannot run.
set repository [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc report {passed name figure limit note} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s %s %s %s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit $note]
}

proc plain_name {object} {
  return [regsub -all {\\(.)} [$object getName] {\1}]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Clock sinks below a port, each as {iterm inversions tap}. Buffers, inverters and delay cells are passed through,
# and a clock gate is both a sink at its clock pin and the root of the sinks behind it. The tap is the trunk's
# tap buffer that the sink hangs below, or -1.
proc clock_sinks {port} {
  set sinks {}
  set others {}
  set queue [list [list [$port getNet] 0 -1]]
  set visited [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net inverted tap
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match BLOCK* [$master getType]]} {
        if {$pin in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
          lappend sinks [list $iterm $inverted $tap]
        } else {
          lappend others [pin_name $iterm]
        }
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        if {$pin eq "CLK"} {
          lappend sinks [list $iterm $inverted $tap]
          lappend queue [list [[$inst findITerm GCLK] getNet] $inverted $tap]
        } else {
          lappend others [pin_name $iterm]
        }
      } elseif {[llength [signal_inputs $inst]] == 1 && [output_of $inst] ne ""} {
        set inverts [string match *inv* [$master getName]]
        set next [[output_of $inst] getNet]
        set next_tap $tap
        regexp {^core_clk_tap_([0-3])} [plain_name $inst] - next_tap
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ $inverts}] $next_tap]
        }
      } elseif {$pin in {CLK GATE GATE_N}} {
        lappend sinks [list $iterm $inverted $tap]
      } else {
        lappend others [pin_name $iterm]
      }
    }
  }
  return [list $sinks $others]
}

proc main {repository} {
  # INPUTS
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set def $::env(LAYOUT_DEF)
  if {![file exists $def]} {
    error "missing layout $def"
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_def $def
  set block [ord::get_db_block]

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  source $repository/constraints/mrigal_frm.sdc

  # PARASITICS
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
  }
  set spef [env_or CLOCK_SPEF ""]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "missing parasitics $spef"
    }
    # Flat names hold the hierarchy in dots, so the SPEF's own divider is taken.
    set stream [open $spef]
    set divider ""
    while {[gets $stream line] >= 0 && [incr lines] < 100} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line - divider]} {
        break
      }
    }
    close $stream
    if {$divider ne ""} {
      sta::set_path_divider $divider
    }
    read_spef $spef
    set parasitics "parasitics [file tail $spef]"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    # The timer takes extracted wires only through a SPEF.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set extracted [file join [env_or CLOCK_WORK /tmp] check_clock_[pid].spef]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    set parasitics "parasitics extracted at nominal RC"
  } else {
    # Without routes the wires are estimated, and the figures only show that the check runs.
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "unrouted design, wires estimated from placement, not for sign-off"
  }

  # SINKS
  set port [$block findBTerm core_clk]
  if {$port eq "NULL"} {
    error "no port core_clk"
  }
  lassign [clock_sinks $port] sinks others
  set counts [dict create]
  foreach sink $sinks {
    dict incr counts [[[lindex $sink 0] getMTerm] getName]
  }
  puts "check_clock: [llength $sinks] sinks of core_clk ([join [lmap {pin count} $counts {string cat $pin " " $count}] {, }]), $parasitics"
  if {$others ne {}} {
    puts "check_clock: core_clk also reaches [llength $others] other pins, not judged: [lrange $others 0 4]"
  }
  set macro_pins [expr {[dict exists $counts A_CLK] ? [dict get $counts A_CLK] : 0}]
  if {$macro_pins != 16} {
    error "core_clk reaches the A_CLK pin of $macro_pins macros, not 16"
  }

  # ARRIVALS
  # Late arrival of the rising source edge, as the pin sees it after any inversion.
  set latest {-1e9 ""}
  set earliest {1e9 ""}
  set leaf_latest {-1e9 ""}
  set leaf_earliest {1e9 ""}
  set unknown {}
  set register_arrivals [dict create]
  set macro_arrivals [dict create]
  foreach sink $sinks {
    lassign $sink iterm inverted tap
    set name [pin_name $iterm]
    set gate [expr {[[$iterm getInst] findITerm GCLK] ne "NULL"}]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend unknown $name
      continue
    }
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unknown $name
      continue
    }
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {[string match BLOCK* [[[$iterm getInst] getMaster] getType]]} {
      dict lappend macro_arrivals [list $tap [plain_name [$iterm getInst]]] $arrival
    } elseif {!$gate} {
      dict lappend register_arrivals $tap $arrival
    }
    if {!$gate && $arrival > [lindex $leaf_latest 0]} {
      set leaf_latest [list $arrival $name]
    }
    if {!$gate && $arrival < [lindex $leaf_earliest 0]} {
      set leaf_earliest [list $arrival $name]
    }
  }
  if {$unknown ne {}} {
    error "no clock arrival at [llength $unknown] sinks, such as [lrange $unknown 0 2]"
  }

  # A clock gate is a node of the tree above the registers it serves, so its own clock pin is early by design and
  # its timing is the gating check's. Skew is judged over the clocked endpoints: registers, latches and macro pins.
  puts [format "check_clock: every clock pin, clock gates included: latest %.3f ns at %s, earliest %.3f ns at %s, spread %.3f ns" \
    {*}$latest {*}$earliest [expr {[lindex $latest 0] - [lindex $earliest 0]}]]

  # MACRO CLOCK PINS
  # Each macro's mean clock arrival against the mean over the registers of its tap's tree.
  set offset_limit [env_or MACRO_OFFSET_LIMIT 0.1]
  set worst_offset {0.0 ""}
  foreach key [lsort [dict keys $macro_arrivals]] {
    lassign $key tap macro
    if {![dict exists $register_arrivals $tap]} {
      error "macro $macro hangs below tap $tap, which clocks no register"
    }
    set register_list [dict get $register_arrivals $tap]
    set register_mean [expr {[tcl::mathop::+ {*}$register_list] / [llength $register_list]}]
    set pin_list [dict get $macro_arrivals $key]
    set offset [expr {[tcl::mathop::+ {*}$pin_list] / [llength $pin_list] - $register_mean}]
    puts [format "check_clock: macro %s tap %s clock %+.3f ns from the register mean %.3f ns (%d registers)" \
      $macro $tap $offset $register_mean [llength $register_list]]
    if {abs($offset) > abs([lindex $worst_offset 0])} {
      set worst_offset [list $offset $macro]
    }
  }
  if {[dict size $macro_arrivals] != 16} {
    error "[dict size $macro_arrivals] macros found below the taps, not 16"
  }

  # LIMITS
  set insertion_limit [env_or CLOCK_INSERTION_LIMIT 3.0]
  set skew_limit [env_or CLOCK_SKEW_LIMIT 0.6]
  lassign $latest late late_pin
  lassign $leaf_earliest early early_pin
  set skew [expr {[lindex $leaf_latest 0] - $early}]
  report [expr {$late <= $insertion_limit}] clock_insertion [format %.3f $late] $insertion_limit \
    "ns, latest at $late_pin, slow corner, $parasitics"
  report [expr {$skew <= $skew_limit}] clock_skew [format %.3f $skew] $skew_limit \
    "ns over the registers, latches and macro clock pins, latest at [lindex $leaf_latest 1], earliest at $early_pin, $parasitics"
  report [expr {abs([lindex $worst_offset 0]) <= $offset_limit}] macro_clock_offset \
    [format %+.3f [lindex $worst_offset 0]] $offset_limit \
    "ns from the register mean of its tree, worst at [lindex $worst_offset 1], $parasitics"
}

if {[catch {main $repository} message]} {
  puts "FAIL clock_insertion - - could not run: $message"
  puts "FAIL clock_skew - - could not run: $message"
  puts "FAIL macro_clock_offset - - could not run: $message"
  exit 2
}
exit [expr {$failures ? 1 : 0}]
