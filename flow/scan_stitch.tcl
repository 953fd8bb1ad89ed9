set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [expr {[llength [signal_inputs $inst]] == 1 && [output_of $inst] ne ""
                && ![string match *inv* [[$inst getMaster] getName]]}]
}

proc is_repeater {inst} {
  return [expr {[llength [signal_inputs $inst]] == 1 && [output_of $inst] ne ""}]
}

# Input pins reached from a net through buffers and inverters, each as {iterm inversions}.
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [list [[output_of $inst] getNet] [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]]
      } else {
        lappend found [list $iterm $inverted]
      }
    }
  }
  return $found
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

# Follows a clock net back through buffers, inverters and clock gates to its port, and counts inversions.
proc clock_source {net} {
  set inverted 0
  for {set hop 0} {$hop < 32} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set source [driver $net]
    if {$source eq ""} {
      return [list "" $inverted]
    }
    set inst [$source getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      if {[string match *inv* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return [list "" $inverted]
    }
  }
  return [list "" $inverted]
}

# Names as the netlist spells them, without the database's escapes.
proc plain_name {object} {
  return [regsub -all {\\(.)} [$object getName] {\1}]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "scan_stitch.tcl: net $name exists"
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "scan_stitch.tcl: instance $name exists"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# Orders units along bands of the given height from south to north, alternating east and west, starting
# west when west_first is set. A unit is {x y payload}.
proc serpentine {units band west_first} {
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
  }
  set order {}
  set eastward $west_first
  foreach row [lsort -integer [dict keys $rows]] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach unit [lsort -real $direction -index 0 [dict get $rows $row]] {
      lappend order $unit
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Takes units from the front of a list until count flops are taken. A pair that would overshoot by one is
# passed over for the next single flop. Returns the taken units and the rest.
proc take {units count} {
  set taken {}
  set rest {}
  set filled 0
  foreach unit $units {
    set size [llength [lindex $unit 2]]
    if {$filled + $size <= $count} {
      lappend taken $unit
      incr filled $size
    } else {
      lappend rest $unit
    }
  }
  return [list $taken $rest]
}

# SCAN FLOPS
set scan_masters {}
foreach pair $::env(SCAN_FLOPS) {
  lappend scan_masters [lindex [split $pair =] 1]
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}
if {$flops eq {}} {
  error "scan_stitch.tcl: no scan flops in the design"
}

# CLOCK DOMAINS
set domain [dict create]
set domain_count [dict create]
foreach flop $flops {
  lassign [clock_source [[$flop findITerm CLK] getNet]] port inverted
  if {$port eq "" || $inverted} {
    error "scan_stitch.tcl: [$flop getName] is not clocked by the rising edge of a clock port"
  }
  dict set domain $flop $port
  dict incr domain_count $port
}
dict for {port count} $domain_count {
  puts "scan_stitch: $count flops on $port"
}

# SYNCHRONIZERS
# A first stage is a register named meta. Its second stage is the flop that its Q drives, directly or through
# buffers that placement added, and the two stay next to each other in a chain.
set second_stage [dict create]
set first_of [dict create]
foreach flop $flops {
  if {![regexp {(^|[./])meta(\[[0-9]+\])?(\$.*)?$} [plain_name $flop]]} {
    continue
  }
  set follower {}
  foreach load [reached [[$flop findITerm Q] getNet]] {
    lassign $load iterm inverted
    if {!$inverted && [[$iterm getMTerm] getName] eq "D" && [$iterm getInst] in $flops} {
      lappend follower [$iterm getInst]
    }
  }
  if {[llength $follower] != 1} {
    error "scan_stitch.tcl: synchronizer [$flop getName] drives [llength $follower] flops"
  }
  set follower [lindex $follower 0]
  if {[dict get $domain $follower] ne [dict get $domain $flop]} {
    error "scan_stitch.tcl: synchronizer [$flop getName] and [$follower getName] are on different clocks"
  }
  dict set second_stage $flop $follower
  dict set first_of $follower $flop
  puts "scan_stitch: synchronizer [plain_name $flop] -> [plain_name $follower]"
}
puts "scan_stitch: [dict size $second_stage] synchronizers"

# UNITS
# A unit is a flop or a synchronizer pair, at the first flop's place, tagged with its engine.
set engine_units [dict create 0 {} 1 {} 2 {} 3 {}]
set shared_units {}
foreach flop $flops {
  if {[dict exists $first_of $flop]} {
    continue
  }
  set members [list $flop]
  if {[dict exists $second_stage $flop]} {
    lappend members [dict get $second_stage $flop]
  }
  set unit [concat [centre $flop] [list $members]]
  if {[regexp {^u_engine([0-3])[./]} [plain_name $flop] - engine]} {
    dict lappend engine_units $engine $unit
  } else {
    lappend shared_units $unit
  }
}

# CHAIN SIZES
set chain_count $::env(SCAN_CHAINS)
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}

# ENGINE GROUPS
# Each engine fills two chains. Shared logic, taken from west to east, tops up the engines in the same order.
set core [$block getCoreArea]
set quarter [expr {[$core dx] / 4.0}]
set pool [lsort -real -index 0 $shared_units]
set groups {}
foreach engine {0 1 2 3} {
  set capacity [expr {[lindex $sizes [expr {2 * $engine}]] + [lindex $sizes [expr {2 * $engine + 1}]]}]
  set middle [expr {[$core xMin] + ($engine + 0.5) * $quarter}]
  set own [lsort -command [list apply {{middle a b} {
    expr {abs([lindex $a 0] - $middle) < abs([lindex $b 0] - $middle) ? -1 : 1}
  }} $middle] [dict get $engine_units $engine]]
  lassign [take $own $capacity] own spill
  set pool [lsort -real -index 0 [concat $pool $spill]]
  set filled 0
  foreach unit $own {
    incr filled [llength [lindex $unit 2]]
  }
  lassign [take $pool [expr {$capacity - $filled}]] extra pool
  lappend groups [concat $own $extra]
}
if {$pool ne {}} {
  error "scan_stitch.tcl: [llength $pool] flops fit in no chain"
}

# CHAINS
# A group splits at its flops' median x into a west and an east chain. Within a chain the flops of one clock
# come before those of the other, which costs one lockup latch at most.
set band [expr {round(30 * $dbu)}]
set chains {}
foreach engine {0 1 2 3} group $groups {
  set west_chain [expr {2 * $engine}]
  lassign [take [lsort -real -index 0 $group] [lindex $sizes $west_chain]] west east
  foreach chain [list $west_chain [expr {$west_chain + 1}]] units [list $west $east] {
    set pin_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
    set xs [lmap unit $units { lindex $unit 0 }]
    set west_first [expr {$pin_x < ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set by_clock [dict create]
    foreach unit $units {
      dict lappend by_clock [dict get $domain [lindex $unit 2 0]] $unit
    }
    set order {}
    foreach port [lsort -command [list apply {{count a b} {
      expr {[dict get $count $b] - [dict get $count $a]}
    }} $domain_count] [dict keys $by_clock]] {
      foreach unit [serpentine [dict get $by_clock $port] $band $west_first] {
        lappend order {*}[lindex $unit 2]
      }
    }
    lappend chains $order
  }
}

# STITCH
# A lockup latch, open while the launching clock is low, stands wherever a chain changes clock.
lassign $::env(SCAN_TIE_HIGH) tie_master tie_pin
set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "chain\tposition\tinstance\tcell\tclock\tkind"
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set port_loads [lmap iterm [$scan_in getITerms] { $iterm getInst }]
  if {[llength $port_loads] == 1 && [is_buffer [lindex $port_loads 0]]} {
    set scan_in [[output_of [lindex $port_loads 0]] getNet]
  }

  set previous_net $scan_in
  set previous ""
  set position 0
  foreach flop $order {
    set clock [dict get $domain $flop]
    if {$previous ne "" && [dict get $domain $previous] ne $clock} {
      lassign [centre $previous] x1 y1
      lassign [centre $flop] x2 y2
      set latch [new_cell $::env(SCAN_LOCKUP_CELL) "scan_lockup_$chain" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      set tie [new_cell $tie_master "scan_lockup_tie_$chain" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      set tie_net [new_net "scan_lockup_tie_${chain}_net"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set previous_net [new_net "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $report "$chain\t$position\t[plain_name $latch]\t$::env(SCAN_LOCKUP_CELL)\t[dict get $domain $previous]\tlockup"
      incr position
      incr latches
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous_net
    set kind flop
    if {[dict exists $second_stage $flop]} {
      set kind sync_first
    } elseif {[dict exists $first_of $flop]} {
      set kind sync_second
    }
    puts $report "$chain\t$position\t[plain_name $flop]\t[[$flop getMaster] getName]\t$clock\t$kind"
    incr position
    set previous_net [output_net $flop Q "scan_chain_${chain}_$position"]
    set previous $flop
  }

  # The tied-off scan output is driven from the last flop, through the port buffer where there is one.
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set source [driver $scan_out]
  if {$source ne "" && [is_buffer [$source getInst]] && [llength [$scan_out getITerms]] == 1} {
    set input [lindex [signal_inputs [$source getInst]] 0]
    set old_net [$input getNet]
    $input disconnect
    $input connect $previous_net
    set tie [driver $old_net]
    if {$tie ne "" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  } else {
    if {$source ne ""} {
      $source disconnect
      if {[signal_inputs [$source getInst]] eq {}} {
        odb::dbInst_destroy [$source getInst]
      }
    }
    lassign [centre $previous] x y
    set buffer [new_cell $::env(SCAN_BUFFER) "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $previous_net
    [output_of $buffer] connect $scan_out
  }
  puts "scan_stitch: chain $chain [llength $order] flops"
}
close $report
puts "scan_stitch: [llength $chains] chains, $latches lockup latches, list in $::env(SCAN_CHAIN_FILE)"

# SUPPLY
global_connect
