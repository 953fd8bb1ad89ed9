# Usage: openroad -exit scripts/check_spares.tcl, with LAYOUT_DEF set to the routed DEF. For the registers of each
# engine unit, counts the spare gates and flops within SPARE_REACH_UM (default 150) of the register, and fails
# a unit where fewer than SPARE_SHARE_PCT (default 90) of its registers reach SPARE_GATES (default 96) gates and
# SPARE_FLOPS (default 8) flops. A spare whose output drives a load has been used by an ECO: it is counted apart
# and serves no longer. Exits 1 on a failed unit and 2 when the check cannot run.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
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
  set reach [expr {[setting SPARE_REACH_UM 150] * $dbu}]
  set share [setting SPARE_SHARE_PCT 90]
  set need_gates [setting SPARE_GATES 96]
  set need_flops [setting SPARE_FLOPS 8]
  set bin [expr {round($reach)}]

  # SPARES AND REGISTERS
  set spares [dict create]
  set registers [dict create]
  set gate_count 0
  set flop_count 0
  set used_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match spare_* $name]} {
      if {[regexp {^sg13g2_tie} $master]} {
        continue
      }
      set flop [regexp {^sg13g2_s?dfr} $master]
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              set used 1
            }
          }
        }
      }
      if {$used} {
        incr used_count
        continue
      }
      dict lappend spares [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $flop]
      if {$flop} {
        incr flop_count
      } else {
        incr gate_count
      }
    } elseif {[regexp {^sg13g2_s?dfrbp} $master]
              && [regexp {^u_engine([0-3])\.(u_hunt|u_ctx_pipe|u_sig|u_ctrl)\.} [regsub -all {\\(.)} $name {\1}] - engine unit]} {
      dict lappend registers "u_engine$engine.$unit" [list $x $y]
    }
  }
  if {$gate_count == 0 || [dict size $registers] != 16} {
    error "found $gate_count spare gates and [dict size $registers] engine units with registers"
  }
  puts "spares: $gate_count gates and $flop_count flops free, $used_count used; reach [expr {$reach / $dbu}] um"

  # REACH
  set failed 0
  foreach unit [lsort [dict keys $registers]] {
    set served 0
    set gate_counts {}
    set flop_counts {}
    foreach register [dict get $registers $unit] {
      lassign $register x y
      set gates 0
      set flops 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
          if {![dict exists $spares $key]} {
            continue
          }
          foreach spare [dict get $spares $key] {
            lassign $spare sx sy flop
            if {hypot($sx - $x, $sy - $y) <= $reach} {
              if {$flop} {
                incr flops
              } else {
                incr gates
              }
            }
          }
        }
      }
      lappend gate_counts $gates
      lappend flop_counts $flops
      if {$gates >= $need_gates && $flops >= $need_flops} {
        incr served
      }
    }
    set total [llength [dict get $registers $unit]]
    set percent [expr {100.0 * $served / $total}]
    set gate_counts [lsort -integer $gate_counts]
    set flop_counts [lsort -integer $flop_counts]
    set passed [expr {$percent >= $share}]
    if {!$passed} {
      incr failed
    }
    puts [format "%s spares_%s %.1f %s %% of %d registers reach %d gates and %d flops; gates min %d median %d, flops min %d median %d" \
      [expr {$passed ? "PASS" : "FAIL"}] $unit $percent $share $total $need_gates $need_flops [lindex $gate_counts 0] \
      [lindex $gate_counts [expr {$total / 2}]] [lindex $flop_counts 0] [lindex $flop_counts [expr {$total / 2}]]]
  }
  return [expr {$failed == 0}]
}

if {[catch {main} passed]} {
  puts "FAIL spares - - could not run: $passed"
  exit 2
}
exit [expr {$passed ? 0 : 1}]
