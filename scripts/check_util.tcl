# Usage: openroad -exit scripts/check_util.tcl, with LAYOUT_DEF set to the routed DEF and optionally UTILIZATION_LIMIT
# in percent (default 52). Counts macros and placed cells, fill, decap, taps and spare cells excluded, over the
# core, as the floorplan check does at placement, and prints what the spare cells add. Exits 1 above the limit and 2 when the check cannot run.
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
  set limit 52.0
  if {[info exists ::env(UTILIZATION_LIMIT)] && $::env(UTILIZATION_LIMIT) ne ""} {
    set limit $::env(UTILIZATION_LIMIT)
  }

  # AREAS
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    error "the layout has no core area"
  }
  set macro_area 0.0
  set cell_area 0.0
  set spare_area 0.0
  set spares 0
  set macros 0
  set cells 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[string match BLOCK* [$master getType]]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$unplaced} {
    error "$unplaced instances are not placed"
  }
  if {$macros != 16} {
    error "$macros macros in the layout, not 16"
  }

  set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
  set passed [expr {$utilization <= $limit}]
  puts [format "%s utilization %.2f %.1f %%, macros %.0f um2 and %d cells %.0f um2 over the core %.0f um2" \
    [expr {$passed ? "PASS" : "FAIL"}] $utilization $limit $macro_area $cells $cell_area $core_area]
  puts [format "spare cells: %d cells %.0f um2 add %.2f points" $spares $spare_area [expr {100.0 * $spare_area / $core_area}]]
  return $passed
}

if {[catch {main} passed]} {
  puts "FAIL utilization - - could not run: $passed"
  exit 2
}
exit [expr {$passed ? 0 : 1}]
