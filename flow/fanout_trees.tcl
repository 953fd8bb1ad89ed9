set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each reset synchronizer and the scan enable drive thousands of pins across a quarter of the die or all of it.
# Left to repair, such a net became a chain of up to 27 buffers, since the router cuts every long net ahead of a
# reset pin into pieces of about 125 um against crosstalk. Here each gets a tree before repair: sinks are split
# by location into groups of at most eight, each group under a buffer at its centre, and the buffers likewise,
# until a root buffer beside the driver takes eight or fewer. Nets of the tree within a 1,000 um span are held
# from repair with their buffers. Those over 250 um get double spacing against crosstalk in place of the cuts,
# and those over 600 um also the strongest buffer. Longer nets are left to repair, to be cut and cured.
set ::tree_fanout 8
set ::leaf_buffer sg13g2_buf_4
set ::branch_buffer sg13g2_buf_8
set ::held_span [expr {round(1000 * $dbu)}]
set ::spaced_span [expr {round(250 * $dbu)}]
set ::strong_span [expr {round(600 * $dbu)}]
set ::strong_buffer sg13g2_buf_16
create_ndr -name tree_branch -spacing *2

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc tree_is_repeater {inst} {
  return [expr {![$inst isDoNotTouch] && [llength [tree_inputs $inst]] == 1 && [tree_output $inst] ne ""
                && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}]
}

proc tree_pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Sinks reached from a net through buffers and inverters, each with its count of inversions modulo two, and
# the repeaters passed on the way.
proc tree_sinks {net} {
  set sinks {}
  set repeaters {}
  set queue [list [list $net 0]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_is_repeater $inst]} {
        lappend repeaters $inst
        lappend queue [list [[tree_output $inst] getNet] [expr {$inverted ^ [string match *inv* [[$inst getMaster] getName]]}]]
      } else {
        lappend sinks [list $iterm $inverted]
      }
    }
  }
  return [list $sinks $repeaters]
}

# Splits points into count groups of near equal size by halving along the longer side.
proc tree_split {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $points]) * $first_count / $count)}]
  return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
                 [tree_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc tree_place {inst x y} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set height [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set bottom [expr {[$core yMin] + $height * int(double($y - [$core yMin]) / $height)}]
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] $bottom
  $inst setPlacementStatus PLACED
}

# Holds a net of the tree and its driver where the span of its pins allows, and spaces it where it is long.
proc tree_hold {driver net points} {
  set box [[tree_output $driver] getBBox]
  set xs [concat [expr {([$box xMin] + [$box xMax]) / 2}] [lmap point $points { lindex $point 0 }]]
  set ys [concat [expr {([$box yMin] + [$box yMax]) / 2}] [lmap point $points { lindex $point 1 }]]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $::held_span} {
    return 0
  }
  if {$span > $::spaced_span} {
    assign_ndr -ndr tree_branch -net [$net getName]
  }
  if {$span > $::strong_span} {
    $driver swapMaster [[ord::get_db] findMaster $::strong_buffer]
  }
  return 1
}

# Builds a tree from a new root buffer beside the driver of root_net to the given sink pins. Returns the
# buffers added, those held and the levels.
proc grow_tree {root_net sinks prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set points [lmap iterm $sinks { tree_pin_point $iterm }]
  set level 0
  set added 0
  set held {}
  while {[llength $points] > $::tree_fanout} {
    set master [$db findMaster [expr {$level == 0 ? $::leaf_buffer : $::branch_buffer}]]
    set count [expr {([llength $points] + $::tree_fanout - 1) / $::tree_fanout}]
    set next {}
    set index 0
    foreach group [tree_split $points $count] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      if {$buffer eq "NULL"} {
        error "fanout_trees.tcl: instance $name exists"
      }
      tree_place $buffer $x $y
      set net [odb::dbNet_create $block $name]
      [tree_output $buffer] connect $net
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend held $buffer $net $group
      lappend next [list $x $y [lindex [tree_inputs $buffer] 0]]
      incr index
      incr added
    }
    set points $next
    incr level
  }

  # Root buffer, at the port's pin or beside the driving cell
  set bterms [$root_net getBTerms]
  if {$bterms ne {}} {
    set box [[lindex $bterms 0] getBBox]
  } else {
    set box [[[lindex [lmap iterm [$root_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst] getBBox]
  }
  set root [odb::dbInst_create $block [$db findMaster $::branch_buffer] ${prefix}_root]
  tree_place $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  [lindex [tree_inputs $root] 0] connect $root_net
  set net [odb::dbNet_create $block ${prefix}_root]
  [tree_output $root] connect $net
  foreach point $points {
    [lindex $point 2] connect $net
  }
  lappend held $root $net $points
  incr added

  # Held once wired, since a held cell takes no new connection
  set held_count 0
  foreach {buffer net group} $held {
    if {[tree_hold $buffer $net $group]} {
      $buffer setDoNotTouch 1
      $net setDoNotTouch 1
      incr held_count
    }
  }
  return [list $added $held_count $level]
}

# Replaces the repeaters below root_net by a tree, and sinks that took an odd number of inversions by a tree
# behind one inverter.
proc build_tree {root_net prefix} {
  set block [ord::get_db_block]
  lassign [tree_sinks $root_net] sinks repeaters
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach repeater $repeaters {
    set net [[tree_output $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set plain [lmap sink $sinks { expr {[lindex $sink 1] ? [continue] : [lindex $sink 0]} }]
  set inverted [lmap sink $sinks { expr {[lindex $sink 1] ? [lindex $sink 0] : [continue]} }]
  lassign [grow_tree $root_net $plain $prefix] added held levels
  if {$inverted ne {}} {
    set points [lmap iterm $inverted { tree_pin_point $iterm }]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ${prefix}_inverted]
    tree_place $inverter [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    [lindex [tree_inputs $inverter] 0] connect $root_net
    set net [odb::dbNet_create $block ${prefix}_inverted]
    [tree_output $inverter] connect $net
    lassign [grow_tree $net $inverted ${prefix}_inverted] more more_held more_levels
    incr added [expr {$more + 1}]
    incr held $more_held
  }
  return [list [llength $plain] [llength $inverted] [llength $repeaters] $added $held $levels]
}

# ROOTS
# The reset synchronizers' outputs, the reset ports after their port buffers, and the scan enable after its own.
set roots {}
set synchronizers [dict create]
foreach inst [$block getInsts] {
  set name [regsub -all {\\(.)} [$inst getName] {\1}]
  if {![regexp {^(u_engine[0-3]\.)?u_(core_|ring_)?reset_sync\.} $name]} {
    continue
  }
  set output [tree_output $inst]
  if {$output eq "" || [[$inst getMaster] getName] ni {sg13g2_mux2_1 sg13g2_mux2_2}} {
    continue
  }
  lappend roots [$output getNet] [string map {. _} [regsub {\.[^.]*$} $name ""]]_tree
  dict set synchronizers [$output getNet] [regsub {\.[^.]*$} $name ""]
}
foreach port {core_rst_n ring_rst_n scan_en} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength $loads] == 1 && [string match input* [[lindex $loads 0] getName]]} {
    set net [[tree_output [lindex $loads 0]] getNet]
  }
  lappend roots $net ${port}_tree
}
if {[llength $roots] != 2 * 9} {
  error "fanout_trees.tcl: found [expr {[llength $roots] / 2}] roots, expected the six reset synchronizers, two reset ports and scan_en"
}

# SYNCHRONIZERS
# Each synchronizer moves to the register nearest the middle of its sinks, so that the tree grows from its centre.
dict for {net module} $synchronizers {
  set points [lmap sink [lindex [tree_sinks $net] 0] { tree_pin_point [lindex $sink 0] }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set nearest [lindex [lsort -integer -index 3 [lmap point $points {
    list {*}$point [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
  }]] 0]
  set target [[[lindex $nearest 2] getInst] getLocation]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [regsub -all {\\(.)} [$inst getName] {\1}]]} {
      $inst setLocation {*}$target
      incr moved
    }
  }
  puts [format "fanout_trees: %s, %d cells moved to %.1f %.1f um" $module $moved \
    [expr {double([lindex $target 0]) / $dbu}] [expr {double([lindex $target 1]) / $dbu}]]
}

# TREES
foreach {net prefix} $roots {
  lassign [build_tree $net $prefix] plain inverted removed added held levels
  puts [format "fanout_trees: %-28s %5d sinks (%d inverted), %4d repeaters removed, %4d added in %d levels, %4d held" \
    $prefix $plain $inverted $removed $added $levels $held]
}
