# Usage: openroad -exit scripts/reset_tie_report.tcl, with LAYOUT_DEF set to a routed DEF. Prints, for the tie
# cells and for the buffers and inverters behind each reset synchronizer, each reset port and scan_en, their count,
# area, leakage at the slow corner and the most of them on one path. Exits 2 when it cannot run.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [output_of $inst] ne "" && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]}]
}

# Leakage of each cell in pW, read from the slow corner's Liberty
proc read_leakage {path} {
  set leakage [dict create]
  set stream [open $path]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line - name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line - value]} {
      dict set leakage $cell $value
      set cell ""
    }
  }
  close $stream
  return $leakage
}

proc main {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set def $::env(LAYOUT_DEF)
  if {![file exists $def]} {
    error "missing layout $def"
  }
  set leakage [read_leakage $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
  }
  read_def $def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # ROOTS
  # The reset synchronizers' multiplexers, the reset ports and scan_en
  set roots {}
  foreach inst [$block getInsts] {
    set name [regsub -all {\\(.)} [$inst getName] {\1}]
    if {[regexp {^((u_engine[0-3]\.)?u_(core_|ring_)?reset_sync)\.} $name - module]
        && [regexp {^sg13g2_mux2_} [[$inst getMaster] getName]]} {
      lappend roots $module [[output_of $inst] getNet]
    }
  }
  foreach port {core_rst_n ring_rst_n scan_en} {
    lappend roots $port [[$block findBTerm $port] getNet]
  }
  if {[llength $roots] != 18} {
    error "found [expr {[llength $roots] / 2}] roots, not the six synchronizers, two reset ports and scan_en"
  }

  # TREES
  set total_cells 0
  set total_area 0.0
  set total_leakage 0.0
  foreach {label net} $roots {
    set cells 0
    set area 0.0
    set power 0.0
    set depth 0
    set queue [list [list $net 0]]
    while {$queue ne {}} {
      set queue [lassign $queue item]
      lassign $item queued level
      set depth [expr {max($depth, $level)}]
      foreach iterm [$queued getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst]} {
          continue
        }
        set master [$inst getMaster]
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set power [expr {$power + [dict get $leakage [$master getName]]}]
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$level + 1}]]
        }
      }
    }
    puts [format "tree %-24s %5d cells %9.1f um2 %8.3f nW leakage, at most %2d on a path" $label $cells $area \
      [expr {$power / 1000.0}] $depth]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    set total_leakage [expr {$total_leakage + $power}]
  }
  puts [format "tree %-24s %5d cells %9.1f um2 %8.3f nW leakage" all $total_cells $total_area [expr {$total_leakage / 1000.0}]]

  # TIE CELLS
  set ties 0
  set pins 0
  set area 0.0
  set power 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr ties
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set power [expr {$power + [dict get $leakage [$master getName]]}]
    foreach iterm [[[output_of $inst] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr pins
      }
    }
  }
  puts [format "ties %d cells %.1f um2 %.3f nW leakage, %d pins tied, spare clusters' own ties excluded" $ties $area \
    [expr {$power / 1000.0}] $pins]
}

if {[catch main message]} {
  puts "reset_tie_report: could not run: $message"
  exit 2
}
