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

# A fix must find its spares within 150 um of the registers that it touches. In each engine, clusters are
# added one at a time where the most registers of its hunt, context, signaling and control units still see fewer
# than eight within reach, until nearly all registers of every unit see eight. The clusters are planned at 130 um
# and 96%, against 150 um and 90% in the final layout, since placement spreads each cluster and moves the
# registers after this step. Each goes to the register nearest the middle of the registers that it serves,
# which is always in a standard-cell row, and detailed placement spreads it from there. The shared units get
# clusters by the area that their registers cover, eight to a circle of 150 um, at least four.
set engine_units {u_hunt u_ctx_pipe u_sig u_ctrl}
set shared_units {u_event_merge u_ring u_mbist}
set reach [expr {130.0 * $dbu}]
set clusters_needed 8
set served_share 0.96
set square [expr {40.0 * $dbu}]
set minimum_shared_clusters 4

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

# REGISTERS
set register_masters {}
foreach pair $::env(SCAN_FLOPS) {
  lappend register_masters [lindex [split $pair =] 1]
}
set engine_registers [dict create]
set shared_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $register_masters} {
    continue
  }
  set name [regsub -all {\\(.)} [$inst getName] {\1}]
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  if {[regexp {^u_engine([0-3])\.(u_[a-z_]+)\.} $name - engine unit] && $unit in $engine_units} {
    dict lappend engine_registers $engine [concat $point $unit]
  } elseif {[regexp {^(u_[a-z_]+)\.} $name - unit] && $unit in $shared_units} {
    dict lappend shared_registers $unit [concat $point [list $inst]]
  }
}

# ENGINE SITES
set sites {}
foreach engine [lsort [dict keys $engine_registers]] {
  set registers [dict get $engine_registers $engine]
  set count [llength $registers]
  set bins [dict create]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $registers $index] x y
    dict lappend bins [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $index
  }

  # Registers within reach of each register, and of each unit's count
  set neighbours {}
  set unit_total [dict create]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $registers $index] x y unit
    dict incr unit_total $unit
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {int($x / $reach) + $dx}] [expr {int($y / $reach) + $dy}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          lassign [lindex $registers $other] ox oy
          if {hypot($ox - $x, $oy - $y) <= $reach} {
            lappend near $other
          }
        }
      }
    }
    lappend neighbours $near
  }
  set seen [lrepeat $count 0]
  set wanting [lmap near $neighbours { llength $near }]
  set unit_served [dict map {unit total} $unit_total { expr 0 }]

  set index 0
  while 1 {
    set short {}
    dict for {unit total} $unit_total {
      if {[dict get $unit_served $unit] < $served_share * $total} {
        lappend short $unit
      }
    }
    if {$short eq {}} {
      break
    }

    # The short unit's register with the most unserved registers around it
    set best -1
    set best_wanting -1
    for {set register 0} {$register < $count} {incr register} {
      if {[lindex $seen $register] < $clusters_needed && [lindex $registers $register 2] in $short
          && [lindex $wanting $register] > $best_wanting} {
        set best $register
        set best_wanting [lindex $wanting $register]
      }
    }
    set served [lmap other [lindex $neighbours $best] { expr {[lindex $seen $other] < $clusters_needed ? $other : [continue]} }]
    set cx [expr {[tcl::mathop::+ {*}[lmap other $served { lindex $registers $other 0 }]] / [llength $served]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap other $served { lindex $registers $other 1 }]] / [llength $served]}]
    set site [lindex [lsort -real -index 1 [lmap other $served {
      list $other [expr {abs([lindex $registers $other 0] - $cx) + abs([lindex $registers $other 1] - $cy)}]
    }]] 0 0]
    lassign [lindex $registers $site] x y
    lappend sites [list "spare_engine${engine}_$index" $x $y]

    # Counts within reach of the new cluster
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {int($x / $reach) + $dx}] [expr {int($y / $reach) + $dy}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          lassign [lindex $registers $other] ox oy unit
          if {hypot($ox - $x, $oy - $y) > $reach} {
            continue
          }
          lset seen $other [expr {[lindex $seen $other] + 1}]
          if {[lindex $seen $other] == $clusters_needed} {
            dict incr unit_served $unit
            foreach near [lindex $neighbours $other] {
              lset wanting $near [expr {[lindex $wanting $near] - 1}]
            }
          }
        }
      }
    }
    incr index
  }
  puts "spares: engine $engine, $index clusters, [join [lmap {unit served} $unit_served { format "%s %d of %d" $unit $served [dict get $unit_total $unit] }] {, }] registers see eight"
}

# SHARED SITES
dict for {unit points} $shared_registers {
  set squares [dict create]
  foreach point $points {
    dict set squares [list [expr {int([lindex $point 0] / $square)}] [expr {int([lindex $point 1] / $square)}]] 1
  }
  set count [expr {max($minimum_shared_clusters, int(ceil($clusters_needed * [dict size $squares] * $square * $square / (3.14159 * $reach * $reach))))}]
  set index 0
  foreach group [spare_groups $points $count] {
    if {$group eq {}} {
      continue
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    set nearest [lindex [lsort -real -index 2 [lmap point $group {
      list {*}[lrange $point 0 1] [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    }]] 0]
    lappend sites [list "spare_[string range $unit 2 end]_$index" {*}[lrange $nearest 0 1]]
    incr index
  }
  puts "spares: $unit, $index clusters"
}

# CLUSTERS
set core_clock [[$block findBTerm core_clk] getNet]
set clusters 0
set spare_cells 0
set spare_area 0.0
foreach site $sites {
  lassign $site prefix x y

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
}
global_connect
puts [format "spares: %d clusters, %d cells, %.0f um2" $clusters $spare_cells $spare_area]
