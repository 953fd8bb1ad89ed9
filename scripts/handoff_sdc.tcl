# Usage: openroad -exit scripts/handoff_sdc.tcl, with LAYOUT_DB (the final layout as a database), SLOW_SPEF,
# FAST_SPEF, SDC_MODE (func, shift or bist) and HANDOFF_SDC set. Evaluates the project's constraints on the final
# layout in one mode, at the slow and fast corners together, and writes every command that they give as a plain
# SDC command, with its arguments as evaluated, objects by name, and the comments that stand above it.
set sdc_file [file normalize constraints/mrigal_frm.sdc]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set mode $::env(SDC_MODE)

namespace eval handoff {
  variable calls {}
  variable recorded {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_clock_groups set_clock_transition set_timing_derate set_case_analysis set_driving_cell set_load
    set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_logic_zero set_logic_one set_logic_dc set_sense set_clock_sense set_ideal_network set_ideal_latency
    set_ideal_transition set_clock_gating_check set_max_time_borrow set_min_pulse_width set_data_check
    set_drive set_fanout_load set_port_fanout_number set_resistance set_operating_conditions
    set_wire_load_model set_wire_load_mode group_path set_units
  }
}

# An SDC command that the file names and that is not carried over would be lost without a word, so the
# script stops on one.
set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream
foreach text $lines {
  if {[regexp {^\s*((set|create|group|remove|reset)_\w+)} $text - word] && $word ni $handoff::recorded} {
    error "handoff_sdc.tcl: the constraints use $word, which is not carried over to the hand-off SDC"
  }
}

# Each command that the project's file calls itself is kept with its line there; calls from procedures of
# other files pass straight through. The wrapper's lines must read as Tcl lists, because the timer looks up
# the calling line of an exception through them.
proc handoff::wrap {command} {
  rename ::$command ::handoff::real_$command
  proc ::$command {args} [format {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::sdc_file} {
      lappend ::handoff::calls [list %1$s [dict get $frame line] $args]
    }
    uplevel 1 [linsert $args 0 ::handoff::real_%1$s]
  } $command]
}

# LIBRARIES, LAYOUT AND PARASITICS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT_DB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# PROJECT CONSTRAINTS
foreach command $handoff::recorded {
  if {[info commands ::$command] ne ""} {
    handoff::wrap $command
  }
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc_file

# OBJECTS BY NAME
# Bits of a bus that are all listed are written as one pattern.
proc handoff::port_patterns {names} {
  set all {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[[0-9]+\]$} $name - bus]} {
      dict lappend all $bus $name
    }
  }
  set listed {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name - bus]} {
      dict lappend listed $bus $name
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name - bus]
        && [lsort [dict get $listed $bus]] eq [lsort [dict get $all $bus]]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns $name
    }
  }
  return [lsort -unique -dictionary $patterns]
}

proc handoff::same {names objects} {
  expr {[lsort $names] eq [lsort [lmap object $objects { get_full_name $object }]]}
}

# Names hold no spaces or braces, so a braced list needs no quoting inside.
proc handoff::query {command names} {
  if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
    return "\[$command [lindex $names 0]\]"
  }
  if {[llength $names] <= 4} {
    return "\[$command \{[join $names]\}\]"
  }
  return "\[$command \{\n    [join $names "\n    "]\n\}\]"
}

proc handoff::plain {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] - type]} {
    return [expr {[string is double -strict $word] || [regexp {^[-\w.]+$} $word] ? $word : [list $word]}]
  }
  set names {}
  foreach object $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object - kind] || $kind ne $type} {
      error "handoff_sdc.tcl: mixed objects in one argument: $word"
    }
    lappend names [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
  }
  switch $type {
    Port {
      if {[same $names [all_inputs]]} {
        return {[all_inputs]}
      }
      if {[same $names [all_outputs]]} {
        return {[all_outputs]}
      }
      return [query get_ports [port_patterns $names]]
    }
    Pin { return [query get_pins [lsort -dictionary $names]] }
    Clock { return [query get_clocks [lsort -dictionary $names]] }
    Instance { return [query get_cells [lsort -dictionary $names]] }
    Net { return [query get_nets [lsort -dictionary $names]] }
    LibertyCell { return [query get_lib_cells [lsort -dictionary $names]] }
    default { error "handoff_sdc.tcl: no query for objects of type $type" }
  }
}

# Clock arrival at a register's clock pin at one corner, midway between early and late.
proc handoff::arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text - early late]} {
    error "handoff_sdc.tcl: no rising arrival of $clock at $pin at the $corner corner: $text"
  }
  return [expr {($early + $late) / 2}]
}

# COMMENTS
# The comment block right above a command, read upwards past variable settings and the head of an if or
# foreach, and the last section title between the previous command and this one.
proc handoff::comments {line previous} {
  set block {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [lindex $::lines $at]
    if {[regexp {^\s*#} $text]} {
      set block [linsert $block 0 $at]
    } elseif {[regexp {^\s*(set|source)\s} $text] || [regexp {^\s*(if|foreach)\s.*\{\s*$} $text]} {
      continue
    } else {
      break
    }
  }
  set title {}
  for {set at [expr {$line - 2}]} {$at >= $previous} {incr at -1} {
    if {[regexp {^# [A-Z0-9 ,/-]+$} [lindex $::lines $at]]} {
      set title $at
      break
    }
  }
  if {$title ne {} && $title ni $block} {
    set block [linsert $block 0 $title]
  }
  return $block
}

# PORT BUDGET REFERENCES
set references {}
foreach call $handoff::calls {
  lassign $call command line arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    dict set references [get_name [get_clocks $clock]] [lindex $arguments $at+1]
  }
}

# WRITE
set out [open $::env(HANDOFF_SDC) w]
puts $out "# Generated by 'make handoff' with scripts/handoff_sdc.tcl from constraints/mrigal_frm.sdc, evaluated on"
puts $out "# the final layout in the $mode mode. Edit the project's constraints, not this file."
puts $out ""
puts $out "set_units -time ns -capacitance pF"
set emitted {}
set previous 0
set reference_note_written 0
foreach call $handoff::calls {
  lassign $call command line arguments
  set block [lmap at [handoff::comments $line $previous] { if {$at in $emitted} continue; set at }]
  if {!$reference_note_written && [lsearch -exact $arguments -reference_pin] >= 0} {
    puts $out ""
    puts $out "# PORT BUDGET REFERENCE"
    puts $out "# Port budgets count from the mean clock arrival at the registers. Each clock's budgets take as"
    puts $out "# -reference_pin the register clock pin nearest that mean at both corners. On this layout, in ns:"
    puts $out [format "#   %-9s %-16s %-16s %s" clock "mean slow/fast" "pin slow/fast" "reference pin"]
    dict for {clock pin} $references {
      puts $out [format "#   %-9s %-16s %-16s %s" $clock \
        [format "%.3f / %.3f" [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]] \
        [format "%.3f / %.3f" [handoff::arrival $pin $clock slow] [handoff::arrival $pin $clock fast]] \
        [get_full_name $pin]]
    }
    set reference_note_written 1
  }
  if {$block ne {}} {
    if {[string trim [lindex $lines [expr {[lindex $block 0] - 1}]]] eq ""} {
      puts $out ""
    }
    foreach at $block {
      puts $out [string trimleft [lindex $lines $at]]
      lappend emitted $at
    }
  }
  puts $out [join [concat [list $command] [lmap word $arguments { handoff::plain $word }]]]
  set previous $line
}
close $out
puts "handoff_sdc: [llength $handoff::calls] commands of the $mode mode in $::env(HANDOFF_SDC)"
