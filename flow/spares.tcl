set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE SET
# A cluster holds twelve gates and one scan flop. Eight clusters give a unit the 96 gates and 8 flops that a
# metal-only fix of its logic is expected to need. Every input is tied low, the flop's reset included, so that
# the flop holds a known 0 in simulation and draws no switching power but its clock pin's.
set spare_gates {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_xnor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
}
set spare_flop sg13g2_sdfrbpq_1
set tie_master sg13g2_tielo
set tie_pin L_LO
set tie_fanout 8

# Clusters per unit follow the unit's register count, with at least eight for an engine unit and four for a
# shared one.
set engine_units {u_hunt u_ctx_pipe u_sig u_ctrl}
set shared_units {u_event_merge u_ring u_mbist}
set registers_per_cluster(engine) 100
set registers_per_cluster(shared) 150
set minimum_clusters(engine) 8
set minimum_clusters(shared) 4

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points {x y inst} into count groups by k-means, seeded along the longer axis. Returns the groups.
proc spare_groups {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $point 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres [lmap group $groups centre $centres {
      if {$group eq {}} {
        set centre
      } else {
        list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}] \
             [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      }
    }]
  }
  return $groups
}

proc spare_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares.tcl: instance $name exists"
  }
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# SITES
# A cluster goes to the register of its group nearest the group's centre, which is always in a standard-cell
# row, and detailed placement spreads it from there.
set register_masters {}
foreach pair $::env(SCAN_FLOPS) {
  lappend register_masters [lindex [split $pair =] 1]
}
set unit_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $register_masters} {
    continue
  }
  set name [regsub -all {\\(.)} [$inst getName] {\1}]
  if {[regexp {^u_engine([0-3])\.(u_[a-z_]+)\.} $name - engine unit] && $unit in $engine_units} {
    dict lappend unit_registers "u_engine$engine.$unit" [concat [spare_centre $inst] [list $inst]]
  } elseif {[regexp {^(u_[a-z_]+)\.} $name - unit] && $unit in $shared_units} {
    dict lappend unit_registers $unit [concat [spare_centre $inst] [list $inst]]
  }
}

set core_clock [[$block findBTerm core_clk] getNet]
set clusters 0
set spare_cells 0
set spare_area 0.0
foreach unit [lsort [dict keys $unit_registers]] {
  set points [dict get $unit_registers $unit]
  set kind [expr {[string match u_engine* $unit] ? "engine" : "shared"}]
  set count [expr {max($minimum_clusters($kind), round(double([llength $points]) / $registers_per_cluster($kind)))}]
  set index 0
  foreach group [spare_groups $points $count] {
    if {$group eq {}} {
      continue
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set nearest [lindex [lsort -real -index 3 [lmap point $group {
      list {*}[lrange $point 0 1] [lindex $point 2] [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    }]] 0]
    set box [[lindex $nearest 2] getBBox]
    set x [lindex $nearest 0]
    set y [$box yMin]
    set prefix "spare_[string map {. _} $unit]_$index"

    # Cells and their tied inputs
    set inputs {}
    set cells {}
    set gate_index 0
    foreach master $spare_gates {
      set inst [spare_cell $master "${prefix}_g$gate_index" $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      lappend cells $inst
      incr gate_index
    }
    set flop [spare_cell $spare_flop "${prefix}_ff" $x $y]
    foreach pin {D SCD SCE RESET_B} {
      lappend inputs [$flop findITerm $pin]
    }
    [$flop findITerm CLK] connect $core_clock
    lappend cells $flop

    for {set start 0} {$start < [llength $inputs]} {incr start $tie_fanout} {
      set tie_index [expr {$start / $tie_fanout}]
      set tie [spare_cell $tie_master "${prefix}_tie$tie_index" $x $y]
      set net [odb::dbNet_create $block "${prefix}_tie${tie_index}_net"]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $start [expr {$start + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
    }

    # Repair keeps its hands off the gates and ties. The flop stays free, because the tree builder stops on a
    # held flop, and it has no load that repair could act on.
    foreach inst $cells {
      if {$inst ne $flop} {
        $inst setDoNotTouch 1
      }
      incr spare_cells
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr clusters
    incr index
  }
  puts [format "spares: %-22s %4d registers, %2d clusters" $unit [llength $points] $index]
}
global_connect
puts [format "spares: %d clusters, %d cells, %.0f um2" $clusters $spare_cells $spare_area]
