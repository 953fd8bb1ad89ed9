# Usage: $(LAYOUT_SHELL) -exit scripts/handoff_scan.tcl, with LAYOUT_ODB, SCAN_CHAIN_FILE (the stitching's list),
# SHIFT_SDC (the hand-off SDC of the shift mode) and SCAN_DESCRIPTION set. Traces every chain in the final layout
# from scan_in to scan_out, requires the order that the stitching listed, and writes the scan description.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set lockup_cell sg13g2_dllrq_1

proc plain_name {object} {
  return [regsub -all {\\(.)} [$object getName] {\1}]
}

proc output_of {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [llength [output_of $inst]] == 1}]
}

# Scan inputs of flops and lockup latches, and scan output ports, reached from a net through buffers, delay
# cells and inverters, each as {kind object inversions}.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list cell $inst $inverted]
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_cell} {
        lappend found [list cell $inst $inverted]
      } elseif {[is_repeater $inst]} {
        set next [[lindex [output_of $inst] 0] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]]
        }
      }
    }
  }
  return $found
}

# STITCHING'S LIST
set stream [open $::env(SCAN_CHAIN_FILE)]
gets $stream header
if {$header ne "chain\tposition\tinstance\tcell\tclock\tkind"} {
  error "handoff_scan.tcl: unexpected header in $::env(SCAN_CHAIN_FILE): $header"
}
set listed {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position instance cell clock kind
  dict lappend listed $chain [list $position $instance $clock $kind]
}
close $stream

# SHIFT SETTINGS
# The hand-off SDC of the shift mode is read in a safe interpreter that only keeps clocks and case values.
set reader [interp create -safe]
foreach query {get_ports get_pins get_clocks get_cells get_nets get_lib_cells} {
  $reader eval [list proc $query {args} {lindex $args end}]
}
$reader eval {proc all_inputs {} {}; proc all_outputs {} {}; proc unknown {args} {}}
set periods {}
set held {}
proc record_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  dict set ::periods $name [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
}
proc record_case {value objects} {
  foreach object $objects {
    dict set ::held $object $value
  }
}
$reader alias create_clock record_clock
$reader alias set_case_analysis record_case
set stream [open $::env(SHIFT_SDC)]
$reader eval [read $stream]
close $stream
foreach control {scan_mode scan_en} {
  if {![dict exists $held $control]} {
    error "handoff_scan.tcl: $::env(SHIFT_SDC) holds no case value on $control"
  }
}
set shift_periods [lsort -unique [dict values $periods]]
if {[llength $shift_periods] != 1} {
  error "handoff_scan.tcl: the shift clocks have periods $shift_periods, not one"
}

# TRACE
set chains {}
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set order {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "handoff_scan.tcl: chain $chain after [llength $order] cells reaches [llength $loads] scan inputs or outputs"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$inverted} {
      error "handoff_scan.tcl: chain $chain inverts ahead of position [llength $order]"
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "handoff_scan.tcl: chain $chain from scan_in\[$chain\] ends at [$object getName]"
      }
      break
    }
    if {[llength $order] > [llength [$block getInsts]]} {
      error "handoff_scan.tcl: chain $chain loops"
    }
    lappend order $object
    set net [[lindex [output_of $object] 0] getNet]
  }
  if {![dict exists $listed $chain]} {
    error "handoff_scan.tcl: the stitching's list has no chain $chain"
  }
  set rows [lsort -integer -index 0 [dict get $listed $chain]]
  set traced [lmap inst $order { plain_name $inst }]
  set expected [lmap row $rows { lindex $row 1 }]
  if {$traced ne $expected} {
    set at 0
    while {[lindex $traced $at] eq [lindex $expected $at]} {
      incr at
    }
    error "handoff_scan.tcl: chain $chain differs from the stitching's list at position $at:\
      [lindex $traced $at] in the layout, [lindex $expected $at] in the list"
  }
  lappend chains [list $chain $order $rows]
  incr chain
}
if {$chain != [dict size $listed]} {
  error "handoff_scan.tcl: $chain chains in the layout, [dict size $listed] in the stitching's list"
}

# WRITE
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set period [lindex $shift_periods 0]
set out [open $::env(SCAN_DESCRIPTION) w]
puts $out "# Generated by 'make handoff' with scripts/handoff_scan.tcl from the final layout. Do not edit."
puts $out "# Each chain is traced in the layout from scan_in to scan_out and equals the order that the stitching"
puts $out "# listed. Positions count from scan_in. Every cell shifts on the rising edge of its clock, and a chain's"
puts $out "# length is its number of flops, which is its number of shift cycles. A lockup latch adds no cycle: it is"
puts $out "# transparent while the clock of the flop before it is low. Chains do not invert."
puts $out ""
puts $out "\[shift\]"
puts $out "scan_mode = [dict get $held scan_mode]"
puts $out "scan_en = [dict get $held scan_en]"
puts $out "clocks = \[[join [lmap name [lsort [dict keys $periods]] { quoted $name }] {, }]\]"
puts $out "period_ns = $period"
puts $out [format "frequency_mhz = %.1f" [expr {1000.0 / $period}]]
puts $out "chains = [llength $chains]"
foreach item $chains {
  lassign $item chain order rows
  set flops 0
  set lockups {}
  set cells {}
  foreach inst $order row $rows {
    lassign $row position name clock kind
    set master [[$inst getMaster] getName]
    if {$master eq $lockup_cell} {
      set after [lindex $rows [expr {$position + 1}] 2]
      lappend lockups "{ position = $position, instance = [quoted $name], cell = [quoted $master],\
        from = [quoted $clock], to = [quoted $after] }"
    } else {
      incr flops
    }
    lappend cells "  \[$position, [quoted $name], [quoted $master], [quoted $clock]\],"
  }
  puts $out ""
  puts $out "\[\[chain\]\]"
  puts $out "index = $chain"
  puts $out "scan_in = [quoted scan_in\[$chain\]]"
  puts $out "scan_out = [quoted scan_out\[$chain\]]"
  puts $out "length = $flops"
  puts $out "lockup_latches = \[[join $lockups {, }]\]"
  puts $out "# position, instance, cell, clock"
  puts $out "cells = \["
  puts $out [join $cells \n]
  puts $out "\]"
}
close $out
puts "handoff_scan: [llength $chains] chains written to $::env(SCAN_DESCRIPTION)"
