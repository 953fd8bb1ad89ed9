set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each reset synchronizer and the scan enable drive thousands of pins across a quarter of the die or all of it.
# Left to repair, such a net became a chain of up to 27 buffers, since the router cuts every long net ahead of a
# reset pin into pieces of about 125 um against crosstalk. Here each gets a tree before repair: sinks are split
# by location into groups of at most eight, and a group wider than 600 um is split again, each group under a
# buffer at its centre, and the buffers likewise, until a root buffer beside the driver takes eight or fewer
# within 600 um. A point far from all others, such as a register placed in the next engine, gets repeaters half
# way to the root until it is that near. Each driver is sized to its net's span, nets over 250 um get double
# spacing against crosstalk in place of the cuts, and the tree is held from repair. A net over 1,500 um would be
# left to repair, but the steps above keep every net within about 1,200 um.
set ::tree_fanout 8
set ::group_span [expr {round(600 * $dbu)}]
set ::held_span [expr {round(1500 * $dbu)}]
set ::spaced_span [expr {round(250 * $dbu)}]
set ::driver_by_span [list [expr {round(150 * $dbu)}] sg13g2_buf_2 [expr {round(400 * $dbu)}] sg13g2_buf_4 \
                           [expr {round(1000 * $dbu)}] sg13g2_buf_8 0 sg13g2_buf_16]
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

proc tree_span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of at most eight points, each within the group span where two or more points allow it
proc tree_groups {points} {
  set pending [tree_split $points [expr {([llength $points] + $::tree_fanout - 1) / $::tree_fanout}]]
  set groups {}
  while {$pending ne {}} {
    set pending [lassign $pending group]
    if {[llength $group] > 1 && [tree_span $group] > $::group_span} {
      lappend pending {*}[tree_split $group 2]
    } else {
      lappend groups $group
    }
  }
  return $groups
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
  foreach {limit master} $::driver_by_span {
    if {$span <= $limit || $limit == 0} {
      $driver swapMaster [[ord::get_db] findMaster $master]
      break
    }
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
  set master [$db findMaster sg13g2_buf_4]
  set bterms [$root_net getBTerms]
  if {$bterms ne {}} {
    set box [[lindex $bterms 0] getBBox]
  } else {
    set box [[[lindex [lmap iterm [$root_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst] getBBox]
  }
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  while {[llength $points] > $::tree_fanout
         || [tree_span [concat $points [list [list $root_x $root_y]]]] > 2 * $::group_span} {
    # Each entry of the plan is a new buffer's place and the points that it drives. Points that no grouping
    # brings together are far apart: each one farther than the group span from the root gets a repeater half way
    # to it, and the others wait a level, with no place of their own.
    set plan {}
    set groups [tree_groups $points]
    if {[llength $groups] < [llength $points]} {
      foreach group $groups {
        lappend plan [list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}] \
                           [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] $group]
      }
    } else {
      set moved 0
      foreach point $points {
        lassign $point x y
        if {abs($x - $root_x) + abs($y - $root_y) > $::group_span} {
          lappend plan [list [expr {($x + $root_x) / 2}] [expr {($y + $root_y) / 2}] [list $point]]
          incr moved
        } else {
          lappend plan [list "" "" [list $point]]
        }
      }
      if {$moved == 0} {
        break
      }
    }

    set next {}
    set index 0
    foreach entry $plan {
      lassign $entry x y group
      if {$x eq ""} {
        lappend next [lindex $group 0]
        continue
      }
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      if {$buffer eq "NULL"} {
        error "fanout_trees.tcl: instance $name exists"
      }
      tree_place $buffer $x $y
      set net [odb::dbNet_create $block ${name}_net]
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
  set root [odb::dbInst_create $block $master ${prefix}_root]
  tree_place $root $root_x $root_y
  [lindex [tree_inputs $root] 0] connect $root_net
  set net [odb::dbNet_create $block ${prefix}_root_net]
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
    set net [odb::dbNet_create $block ${prefix}_inverted_net]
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
