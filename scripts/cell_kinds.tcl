# Usage: openroad -exit scripts/cell_kinds.tcl, with LAYOUT_DEF set to the routed DEF. Prints the placed cells by
# kind with their count and area as a reStructuredText table, and exits 2 when it cannot run.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The layout steps name what they add. A clock-net buffer that no step named is counted with the tree.
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set net [output_net $inst]
  set buffer [regexp {^sg13g2_(buf|inv|dlygate)} $master]
  if {[[$inst getMaster] isBlock]} {
    return macros
  }
  if {[regexp {^sg13g2_decap} $master]} {
    return decap
  }
  if {[regexp {^sg13g2_fill} $master] || [string match TAP_* $name] || [regexp {tap} $master]} {
    return "taps and fill"
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  if {[regexp {^sg13g2_antenna} $master] || [string match ANTENNA* $name]} {
    return "antenna diodes"
  }
  if {[regexp {^sg13g2_tie(hi|lo)} $master]} {
    return "tie cells"
  }
  if {[string match scan_lockup_* $name]} {
    return "scan lockup latches"
  }
  if {[regexp {^sg13g2_(buf|inv)} $master] && [regexp {_tree_} $name]} {
    return "reset and scan enable trees"
  }
  if {$buffer && [string match hold* $name]} {
    return "hold delay"
  }
  if {$buffer && $net ne "" && [$net getSigType] eq "CLOCK"} {
    return "clock tree"
  }
  if {$buffer && [regexp {^(input|output)[0-9]} $name]} {
    return "port buffers"
  }
  if {$buffer && [regexp {^scan_} $name]} {
    return "scan port buffers"
  }
  if {$buffer && [regexp {^(rebuffer|split|wire|max_cap|max_length|fanout|load_slew|remap|gate|place|sizeup|buffer|clone)} $name]} {
    return "timing repair buffers"
  }
  if {[regexp {^sg13g2_(s?dfr|s?dll|dlh|dll|sdf|dfr)} $master]} {
    return "registers"
  }
  return logic
}

proc main {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set def $::env(LAYOUT_DEF)
  if {![file exists $def]} {
    error "missing layout $def"
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
  }
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # COUNT
  set counts [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $inst]
    dict incr counts $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {![dict exists $counts logic] || ![dict exists $counts macros]} {
    error "no logic or no macros in $def"
  }

  # TABLE
  set order {logic registers "clock tree" "reset and scan enable trees" "hold delay" "timing repair buffers"
             "port buffers" "scan port buffers" "scan lockup latches" "tie cells" "antenna diodes" macros "spare cells"
             decap "taps and fill"}
  set cells 0
  set cell_area 0.0
  puts ".. list-table::\n   :header-rows: 1\n"
  puts "   * - Kind\n     - Cells\n     - Area (um2)\n     - Share of the core"
  foreach kind $order {
    if {![dict exists $counts $kind]} {
      set count 0
      set area 0.0
    } else {
      set count [dict get $counts $kind]
      set area [dict get $areas $kind]
    }
    if {$kind ni {macros "spare cells" decap "taps and fill"}} {
      incr cells $count
      set cell_area [expr {$cell_area + $area}]
    }
    puts [format "   * - %s\n     - %d\n     - %.0f\n     - %.2f%%" $kind $count $area [expr {100.0 * $area / $core_area}]]
  }
  foreach kind [dict keys $counts] {
    if {$kind ni $order} {
      error "kind $kind left out of the table"
    }
  }
  puts [format "   * - placed cells, macros, spare cells, decap, taps and fill excluded\n     - %d\n     - %.0f\n     - %.2f%%" \
    $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
}

if {[catch main message]} {
  puts "cell_kinds: could not run: $message"
  exit 2
}
