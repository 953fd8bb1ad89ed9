set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The floorplan gives every tied pin a tie cell of its own: 1,428 flop reset pins and about 1,600 unused macro
# inputs in release 1.0. Pins of one polarity within a 40 um square share a cell here, up to the Liberty
# fanout limit of eight, and the cell moves to the middle of its pins. The shared cells are held, because repair
# otherwise gives each pin its own cell again.
set tie_fanout 8
set tie_bin [expr {round(40 * $dbu)}]

proc tie_pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie_share.tcl: [$inst getName] has no output"
}

# TIED PINS
# Only ties whose net has no port are shared. Buffers and inverters that placement put behind a tie go, and
# each pin behind them takes the polarity that it saw. Scan lockup ties are left alone.
set bins [dict create]
set ties_before 0
set repeaters_removed 0
set tie_names {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    lappend tie_names [$inst getName]
  }
}
foreach name $tie_names {
  set inst [$block findInst $name]
  regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName] - polarity
  if {[string match scan_lockup_* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set output [tie_output $inst]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    continue
  }
  incr ties_before
  set pins {}
  set repeaters {}
  set queue [list [list $net $polarity]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item queued_net level
    foreach iterm [$queued_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $load_master] && ![$load isDoNotTouch]} {
        set load_output [tie_output $load]
        if {[$load_output getNet] ne "NULL" && [llength [[$load_output getNet] getBTerms]] == 0} {
          lappend repeaters $load
          lappend queue [list [$load_output getNet] [expr {[string match *inv* $load_master] ? ($level eq "hi" ? "lo" : "hi") : $level}]]
          continue
        }
      }
      lappend pins [list $iterm $level]
    }
  }
  if {[llength $repeaters] != [llength [lsort -unique $repeaters]]} {
    error "tie_share.tcl: repeaters behind [$inst getName] form a loop"
  }
  foreach pin $pins {
    lassign $pin iterm level
    lassign [tie_pin_point $iterm] x y
    dict lappend bins [list $level [expr {$x / $tie_bin}] [expr {$y / $tie_bin}]] [list $x $y $iterm]
    $iterm disconnect
  }
  set emptied {}
  foreach repeater [concat [list $inst] $repeaters] {
    lappend emptied [[tie_output $repeater] getNet]
    odb::dbInst_destroy $repeater
  }
  foreach emptied_net $emptied {
    if {$emptied_net ne "NULL" && [llength [$emptied_net getITerms]] == 0 && [llength [$emptied_net getBTerms]] == 0} {
      odb::dbNet_destroy $emptied_net
    }
  }
  incr repeaters_removed [llength $repeaters]
}

# SHARED TIES
set ties_after 0
set pins 0
foreach key [lsort [dict keys $bins]] {
  lassign $key polarity bin_x bin_y
  set points [lsort -integer -index 0 [dict get $bins $key]]
  for {set start 0} {$start < [llength $points]} {incr start $tie_fanout} {
    set group [lrange $points $start [expr {$start + $tie_fanout - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set name "tie_${polarity}_${bin_x}_${bin_y}_[expr {$start / $tie_fanout}]"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$polarity] $name]
    $tie setLocation [expr {$x - [[$tie getMaster] getWidth] / 2}] $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$polarity eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
      incr pins
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties_after
  }
}
global_connect
puts "tie_share: $pins tied pins on $ties_after tie cells, $ties_before before, $repeaters_removed buffers and inverters behind them removed"
