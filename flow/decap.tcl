set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Decap goes in after global routing and ahead of detailed routing, where it leaves Metal1 clean. Every gap in
# the rows takes decap over at most DECAP_MAX_SHARE of its width, so that later hold and spare fixes find room
# beside any cell. Gaps beside the clock tree cells come first, then those where registers stand densest, until
# the capacitance that the specification's Decoupling section derives is placed or no slot is left. The
# capacitance of each cell is its gate capacitance at the typical corner, simulated.
set target_pf $::env(DECAP_TARGET_PF)
set max_share $::env(DECAP_MAX_SHARE)
set decap_cells {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "decap.tcl: no cell $name"
  }
  lappend decap_cells [list $master $capacitance]
}
set decap_cells [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $decap_cells]
set bin [expr {round(20 * $dbu)}]

# OCCUPIED SITES
set occupied [dict create]
set clock_bins [dict create]
set register_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {[$box yMin] / $bin}]]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "" && [$output getSigType] eq "CLOCK"} {
    dict set clock_bins $key 1
  }
  if {[regexp {^sg13g2_(s?dfrbp|dll)} [$master getName]]} {
    dict incr register_bins $key
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} {
      continue
    }
    dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
  }
}

# TRUNK KEEP-OUT
# The root and tap buffers keep their free sites, so that the wide trunk reaches their pins.
set trunk_keepout {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_(root|tap_[0-3])$} [$inst getName]]} {
    set box [$inst getBBox]
    set margin [expr {round(6 * $dbu)}]
    lappend trunk_keepout [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
if {[llength $trunk_keepout] != 5} {
  error "decap.tcl: found [llength $trunk_keepout] of the root and four tap buffers"
}

# SLOTS
# A slot is a place for one decap cell, scored by the clock cells and registers in its bin and the bins around.
set slots {}
set free_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set site_width [[$row getSite] getWidth]
  set intervals [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  set x [$row_box xMin]
  foreach interval [concat $intervals [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $interval start end
    set start [expr {max($x, min($start, [$row_box xMax]))}]
    if {$start > $x} {
      set free_area [expr {$free_area + double($start - $x) * [$row_box dy] / $dbu / $dbu}]
      # Blockage edges may fall between sites, so the slots keep to the row's own sites
      set origin [$row_box xMin]
      set cursor [expr {$origin + $site_width * int(ceil(double($x - $origin) / $site_width))}]
      set limit [expr {$x + round(($start - $x) * $max_share)}]
      foreach cell $decap_cells {
        lassign $cell master capacitance
        while {$cursor + [$master getWidth] <= $limit} {
          set kept_out 0
          foreach area $trunk_keepout {
            lassign $area kx0 ky0 kx1 ky1
            if {$cursor < $kx1 && $cursor + [$master getWidth] > $kx0 && $y < $ky1 && $y + [$row_box dy] > $ky0} {
              set kept_out 1
            }
          }
          if {$kept_out} {
            incr cursor [$master getWidth]
            continue
          }
          set key_x [expr {($cursor + [$master getWidth] / 2) / $bin}]
          set key_y [expr {$y / $bin}]
          set clock 0
          set registers 0
          foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
              set key [list [expr {$key_x + $dx}] [expr {$key_y + $dy}]]
              if {[dict exists $clock_bins $key]} {
                set clock 1
              }
              if {[dict exists $register_bins $key]} {
                incr registers [dict get $register_bins $key]
              }
            }
          }
          lappend slots [list [expr {$clock * 1000000 + $registers}] $cursor $y [$row getOrient] $master $capacitance $clock]
          incr cursor [$master getWidth]
        }
      }
    }
    set x [expr {max($x, min($end, [$row_box xMax]))}]
  }
}

# PLACEMENT
set placed_pf 0.0
set placed_area 0.0
set beside_clock 0
set count [dict create]
set index 0
foreach slot [lsort -integer -decreasing -index 0 $slots] {
  lassign $slot score x y orient master capacitance clock
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$placed_pf >= $target_pf} {
    break
  }
  set inst [odb::dbInst_create $block $master decap_$index]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set placed_pf [expr {$placed_pf + $capacitance}]
  set placed_area [expr {$placed_area + $area}]
  incr beside_clock $clock
  dict incr count [$master getName]
  incr index
}
global_connect
puts [format "decap: %d cells (%s), %.0f pF of %.0f pF asked, %.0f um2 of %.0f um2 free in the rows, %d beside the clock tree" \
  $index [join [lmap {name number} $count { list $name $number }] ", "] $placed_pf $target_pf $placed_area $free_area \
  $beside_clock]
