# Usage: openroad -exit scripts/check_floorplan.tcl (or the flow's OPENROAD_EXE), with LAYOUT_DEF set to the placed DEF and
# optionally FLOW_CONFIG (default flow/config.mk) and SCAN_CHAIN_FILE (the chain list to compare with the layout).
# Exits 1 when a check fails and 2 when the checks cannot run.
set repository [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "PASS $message"
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain_name {object} {
  return [regsub -all {\\(.)} [$object getName] {\1}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  return [expr {[llength [signal_inputs $inst]] == 1 && [output_of $inst] ne ""}]
}

proc inverts {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

# Port and edge polarity of a clock net, back through repeaters and clock gates.
proc clock_source {net} {
  set inverted 0
  for {set hop 0} {$hop < 64} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return [list "" $inverted]
    }
    set inst [$source getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set inverted [expr {$inverted ^ [inverts $inst]}]
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return [list "" $inverted]
    }
  }
  return [list "" $inverted]
}

# Loads and ports reached from a net through repeaters, each as {kind object inversions}.
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm $inverted]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] && ![string match BLOCK* [[$inst getMaster] getType]]} {
        lappend queue [list [[output_of $inst] getNet] [expr {$inverted ^ [inverts $inst]}]]
      } else {
        lappend found [list pin $iterm $inverted]
      }
    }
  }
  return $found
}

proc config_value {config name} {
  if {![dict exists $config $name]} {
    fail "flow/config.mk sets $name"
    return ""
  }
  return [dict get $config $name]
}

proc main {repository} {
  # INPUTS
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
  }
  read_def $::env(LAYOUT_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set config_file $repository/flow/config.mk
  if {[info exists ::env(FLOW_CONFIG)]} {
    set config_file $::env(FLOW_CONFIG)
  }
  set stream [open $config_file]
  set config [dict create]
  set text [regsub -all {\\\n} [read $stream] " "]
  close $stream
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line - name value]} {
      dict set config $name [regsub -all {\s+} $value " "]
    }
  }

  # SETTINGS
  puts "== settings in $config_file"
  set top_layer [config_value $config MAX_ROUTING_LAYER]
  set bottom_layer [config_value $config MIN_ROUTING_LAYER]
  check {$top_layer eq "TopMetal1"} "top routing layer is TopMetal1 ($top_layer)"
  check {$bottom_layer in {Metal1 Metal2}} "bottom routing layer is Metal1 or Metal2 ($bottom_layer)"
  check {[config_value $config TARGET_UTILIZATION] == 0.52} "outline is sized for 52% utilization"
  check {[config_value $config CORE_ASPECT] == 4} "outline is sized 4:1"
  set halo [config_value $config MACRO_HALO]
  set pin_halo [config_value $config MACRO_PIN_HALO]
  check {$halo >= 20 && $pin_halo >= 40} "macro halos are $halo um and $pin_halo um on the pin edge"
  check {[config_value $config SCAN_CHAINS] == 8} "eight scan chains are asked for"
  check {"slow" in [config_value $config CORNERS] && "fast" in [config_value $config CORNERS]} "corners slow and fast"

  set high_layers {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer eq "TopMetal2"} {
          lappend high_layers [$net getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend high_layers [$bterm getName]
        }
      }
    }
  }
  check {$high_layers eq {}} "nothing on TopMetal2 [lsort -unique $high_layers]"

  # OUTLINE
  puts "== outline"
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set die [$block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  check {abs($width / $height - 4) < 0.02} [format "core %.2f x %.2f um is 4:1 with long edges north and south" $width $height]

  set macro_area 0.0
  set cell_area 0.0
  set spare_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match BLOCK* [$master getType]]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  set utilization [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]
  puts [format "     macros %.0f um2, placed cells %.0f um2, core %.0f um2, spare cells %.0f um2 (%.2f%% more)" $macro_area \
    $cell_area [expr {$width * $height}] $spare_area [expr {100.0 * $spare_area / ($width * $height)}]]
  # The outline leaves about a fifth of the cell area for the clock tree and later repair, so a placed design
  # that already fills 52% has outgrown it.
  check {$utilization <= 52.0 && $utilization >= 42.0} [format "utilization %.1f%% against 52%%, inside 42%% to 52%% at placement" $utilization]

  # MACROS
  puts "== macros"
  set quarter [expr {$width / 4}]
  set rows {ctx_ram_a {south MX} ctx_ram_b {south MX} hunt_ram {middle R0} sig_ram {north R0}}
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes [dict create]
  set found 0
  foreach engine {0 1 2 3} {
    dict for {ram expected} $rows {
      lassign $expected row orient
      set inst ""
      foreach macro $macros {
        if {[regexp "^u_engine${engine}\[./\]u_${ram}\[./\]u_macro\$" [plain_name $macro]]} {
          set inst $macro
        }
      }
      set label "u_engine$engine/u_$ram"
      if {$inst eq ""} {
        fail "$label is in the layout"
        continue
      }
      incr found
      set box [$inst getBBox]
      lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] mx0 my0 mx1 my1
      dict set boxes $label [list $mx0 $my0 $mx1 $my1]
      check {[$inst getOrient] eq $orient} "$label is $orient ([$inst getOrient])"
      check {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} "$label is fixed ([$inst getPlacementStatus])"
      set origin [$inst getLocation]
      check {[lindex $origin 0] % $grid == 0 && [lindex $origin 1] % $grid == 0} "$label is on the manufacturing grid"
      set lower [expr {$x0 + $engine * $quarter}]
      check {$mx0 >= $lower - 0.001 && $mx1 <= $lower + $quarter + 0.001} \
        [format "$label lies in engine $engine's quarter, %.1f to %.1f um" $lower [expr {$lower + $quarter}]]
      switch $row {
        south { check {abs($my0 - $y0) < 0.001} "$label stands on the south core edge" }
        north { check {abs($my1 - $y1) < 0.001} "$label stands on the north core edge" }
      }

      # The pin edge is where the macro's signal pins lie.
      set pin_y 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          set pin_y [expr {$pin_y + [microns [[$iterm getBBox] yMin]]}]
          incr pins
        }
      }
      set pin_edge [expr {$pin_y / $pins > ($my0 + $my1) / 2 ? "north" : "south"}]
      set expected_edge [expr {$row eq "south" ? "north" : "south"}]
      check {$pin_edge eq $expected_edge} "$label has its pins on the $expected_edge edge"

      # KEEP-OUTS
      set keep_out [list [expr {max($mx0 - $halo, $x0)}] [expr {max($my0 - ($pin_edge eq "south" ? $pin_halo : $halo), $y0)}] \
                         [expr {min($mx1 + $halo, $x1)}] [expr {min($my1 + ($pin_edge eq "north" ? $pin_halo : $halo), $y1)}]]
      lassign $keep_out kx0 ky0 kx1 ky1
      set covered 0
      foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {[microns [$b xMin]] <= $kx0 + 0.001 && [microns [$b yMin]] <= $ky0 + 0.001
            && [microns [$b xMax]] >= $kx1 - 0.001 && [microns [$b yMax]] >= $ky1 - 0.001} {
          set covered 1
        }
      }
      check {$covered} "$label has a placement blockage over its halo"
      set intruders {}
      foreach cell $cells {
        set c [$cell getBBox]
        if {[microns [$c xMax]] > $kx0 + 0.001 && [microns [$c xMin]] < $kx1 - 0.001
            && [microns [$c yMax]] > $ky0 + 0.001 && [microns [$c yMin]] < $ky1 - 0.001} {
          lappend intruders [plain_name $cell]
        }
      }
      check {$intruders eq {}} "$label keeps its halo free of cells [lrange $intruders 0 4]"
    }
  }
  check {$found == 16 && [llength $macros] == 16} "16 macros, all found by name ([llength $macros] in the layout)"

  set overlaps {}
  set labels [dict keys $boxes]
  foreach first $labels {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    if {$ax0 < $x0 - 0.001 || $ay0 < $y0 - 0.001 || $ax1 > $x1 + 0.001 || $ay1 > $y1 + 0.001} {
      lappend overlaps "$first outside the core"
    }
    foreach second [lrange $labels [expr {[lsearch -exact $labels $first] + 1}] end] {
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend overlaps "$first on $second"
      }
    }
  }
  check {$overlaps eq {}} "macros lie in the core and overlap no other [lrange $overlaps 0 2]"

  # Engines 2 and 3 mirror engines 1 and 0 about the centre line, and the rows line up.
  if {$found == 16} {
    foreach {east west} {3 0 2 1} {
      dict for {ram expected} $rows {
        lassign [dict get $boxes u_engine$west/u_$ram] wx0 wy0 wx1 wy1
        lassign [dict get $boxes u_engine$east/u_$ram] ex0 ey0 ex1 ey1
        check {abs(($x0 + $x1) - ($wx1 + $ex0)) < 1.0 && abs($wy0 - $ey0) < 0.001} "u_engine$east/u_$ram mirrors u_engine$west/u_$ram"
      }
    }
    lassign [dict get $boxes u_engine0/u_ctx_ram_a] - - - south_top
    lassign [dict get $boxes u_engine0/u_hunt_ram] - middle_bottom - middle_top
    lassign [dict get $boxes u_engine0/u_sig_ram] - north_bottom - -
    check {$middle_bottom - $south_top >= 2 * $pin_halo && $north_bottom - $middle_top >= $halo + $pin_halo} \
      [format "channels of %.1f um (south) and %.1f um (north) clear the halos" [expr {$middle_bottom - $south_top}] [expr {$north_bottom - $middle_top}]]
  }

  # SUPPLY TAPS
  puts "== supply taps"
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
          lappend straps [list [$net getName] [expr {([microns [$wire xMin]] + [microns [$wire xMax]]) / 2}]]
        }
      }
    }
  }
  for {set tap 0} {$tap < 5} {incr tap} {
    set x [expr {(2 * $tap + 1) * $die_width / 10}]
    set vdd [lsearch -all -inline -index 0 $straps VDD]
    set vss [lsearch -all -inline -index 0 $straps VSS]
    set near_vdd [lmap strap $vdd { expr {[lindex $strap 1] < $x && [lindex $strap 1] > $x - 50 ? [lindex $strap 1] : [continue]} }]
    set near_vss [lmap strap $vss { expr {[lindex $strap 1] > $x && [lindex $strap 1] < $x + 50 ? [lindex $strap 1] : [continue]} }]
    check {[llength $near_vdd] == 1 && [llength $near_vss] == 1
           && abs(([lindex $near_vdd 0] + [lindex $near_vss 0]) / 2 - $x) < 1.0} \
      [format "TopMetal1 VDD and VSS straps centred on tap %d at x = %.2f um" $tap $x]
  }

  # PINS
  puts "== pins"
  set centre [expr {$die_width / 2}]
  set sides [dict create]
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {$pins eq {}} {
      lappend unplaced $name
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set px [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set py [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    if {[microns [$box yMin]] <= 0.001} {
      set side south
    } elseif {[microns [$box yMax]] >= $die_height - 0.001} {
      set side north
    } elseif {[microns [$box xMax]] >= $die_width - 0.001} {
      set side east
    } elseif {[microns [$box xMin]] <= 0.001} {
      set side west
    } else {
      set side inside
    }

    set quarter_of [expr {int(($px - $x0) / $quarter)}]
    if {[regexp {^ingress([0-3])_} $name - engine]} {
      set expected [list "ingress lane $engine" south $engine]
    } elseif {[regexp {^egress([0-3])_} $name - engine]} {
      set expected [list "egress lane $engine" north $engine]
    } elseif {[regexp {^scan_(?:in|out)\\?\[([0-7])\\?\]$} $name - chain]} {
      set expected [list "scan chains [expr {$chain / 2 * 2}] and [expr {$chain / 2 * 2 + 1}]" south [expr {$chain / 2}]]
    } elseif {$name in {scan_en scan_mode}} {
      set expected [list "scan controls" south centre]
    } elseif {$name in {core_clk core_rst_n}} {
      set expected [list "core clock and reset" north centre]
    } elseif {[string match event_* $name]} {
      set expected [list "event stream" north gap]
    } elseif {[string match ring_* $name]} {
      set expected [list "register ring" east any]
    } else {
      set expected [list "unknown ports" none none]
    }
    lassign $expected interface want_side want_place
    set good [expr {$side eq $want_side}]
    switch $want_place {
      centre { set good [expr {$good && abs($px - $centre) <= 20}] }
      gap {
        set good [expr {$good && [dict exists $boxes u_engine1/u_sig_ram] && [dict exists $boxes u_engine2/u_sig_ram]
                        && $px >= [lindex [dict get $boxes u_engine1/u_sig_ram] 2]
                        && $px <= [lindex [dict get $boxes u_engine2/u_sig_ram] 0]}]
      }
      any {}
      default { set good [expr {$good && $quarter_of == $want_place}] }
    }
    set where [expr {$want_place in {any centre gap} ? $want_place : "quarter $want_place"}]
    dict lappend sides "$interface on the $want_side edge, $where" [expr {$good ? "" : $name}]
  }
  check {$unplaced eq {}} "every port has a pin [lrange $unplaced 0 4]"
  dict for {group names} $sides {
    set wrong [lsearch -all -inline -not -exact $names ""]
    check {$wrong eq {}} "pins of $group [lrange $wrong 0 4]"
  }

  # SCAN CHAINS
  puts "== scan chains"
  # Spare flops stay out of the chains, their scan inputs tied low
  set flops {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      lappend flops $inst
    }
  }
  puts "     $spare_flops spare flops left out of the chains"
  set chains {}
  set ends {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set order {}
    set end "no port"
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL"} {
      set net [$port getNet]
      set end ""
    }
    while {$end eq "" && [llength $order] <= [llength $flops] + 8} {
      set next {}
      set out 0
      foreach load [reached $net] {
        lassign $load kind object inverted
        if {$inverted} {
          continue
        }
        if {$kind eq "port"} {
          set out [expr {$out || [$object getName] eq "scan_out\[$chain\]"}]
          continue
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $::lockup_cell)} {
          lappend next $inst
        }
      }
      if {$out && $next eq {}} {
        set end "scan_out\[$chain\]"
      } elseif {[llength $next] != 1} {
        set end "a fork or a break after [llength $order] cells"
      } else {
        lappend order [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
        if {$net eq "NULL"} {
          set end "an open Q after [llength $order] cells"
        }
      }
    }
    lappend chains $order
    lappend ends $end
    check {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to $end"
  }

  # Every scan flop once, balanced, and two chains to an engine
  set counts {}
  set seen [dict create]
  set misplaced {}
  foreach order $chains chain {0 1 2 3 4 5 6 7} {
    set count 0
    foreach inst $order {
      if {[[$inst getMaster] getName] eq $::lockup_cell} {
        continue
      }
      incr count
      dict incr seen [$inst getName]
      if {[regexp {^u_engine([0-3])[./]} [plain_name $inst] - engine] && $engine != $chain / 2} {
        lappend misplaced [plain_name $inst]
      }
    }
    lappend counts $count
  }
  set twice [llength [lmap {name times} $seen { if {$times > 1} { set name } else continue }]]
  check {[dict size $seen] == [llength $flops] && $twice == 0} \
    "every one of [llength $flops] scan flops is in exactly one chain ([dict size $seen] found, $twice twice)"
  check {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1} "chains balanced within one flop ($counts)"
  check {$misplaced eq {}} "chains 2n and 2n+1 hold no flop of an engine other than n [lrange $misplaced 0 2]"

  # Lockup latches where the clock changes, and synchronizers kept in order
  set domain [dict create]
  foreach inst $flops {
    dict set domain $inst [clock_source [[$inst findITerm CLK] getNet]]
  }
  set crossings 0
  set latches 0
  set bad_latches {}
  set bad_sync {}
  set first_stages 0
  foreach order $chains chain {0 1 2 3 4 5 6 7} {
    set previous ""
    set latch ""
    foreach inst $order {
      if {[[$inst getMaster] getName] eq $::lockup_cell} {
        set latch $inst
        incr latches
        set tie [[$inst findITerm RESET_B] getNet]
        set tie_cell ""
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            set tie_cell [[[$iterm getInst] getMaster] getName]
          }
        }
        if {$previous eq "" || ![string match *tiehi* $tie_cell]
            || [clock_source [[$inst findITerm GATE_N] getNet]] ne [dict get $domain $previous]} {
          lappend bad_latches [plain_name $inst]
        }
        continue
      }
      if {[lindex [dict get $domain $inst] 1]} {
        lappend bad_latches "[plain_name $inst] on a falling edge"
      }
      if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
        incr crossings
        if {$latch eq ""} {
          lappend bad_latches "none before [plain_name $inst]"
        }
      } elseif {$latch ne ""} {
        lappend bad_latches "[plain_name $latch] between flops of one clock"
      }
      if {$previous ne "" && [regexp {(^|[./])meta(\[[0-9]+\])?(\$.*)?$} [plain_name $previous]]} {
        set follower 0
        foreach load [reached [[$previous findITerm Q] getNet]] {
          lassign $load kind iterm inverted
          if {$kind eq "pin" && !$inverted && [$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "D"} {
            set follower 1
          }
        }
        if {!$follower} {
          lappend bad_sync "[plain_name $previous] followed by [plain_name $inst]"
        }
      }
      if {[regexp {(^|[./])meta(\[[0-9]+\])?(\$.*)?$} [plain_name $inst]]} {
        incr first_stages
      }
      set previous $inst
      set latch ""
    }
    if {$previous ne "" && [regexp {(^|[./])meta(\[[0-9]+\])?(\$.*)?$} [plain_name $previous]]} {
      lappend bad_sync "chain $chain ends on [plain_name $previous]"
    }
  }
  check {$bad_latches eq {}} "$latches lockup latches for $crossings clock changes, tied high and opened by the launching clock [lrange $bad_latches 0 2]"
  check {$bad_sync eq {}} "each of $first_stages synchronizer first stages is followed by its second stage [lrange $bad_sync 0 2]"

  # Chain list against the layout
  if {[info exists ::env(SCAN_CHAIN_FILE)] && $::env(SCAN_CHAIN_FILE) ne ""} {
    set stream [open $::env(SCAN_CHAIN_FILE)]
    set listed [dict create]
    foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
      lassign [split $line \t] chain position name
      dict lappend listed $chain $name
    }
    close $stream
    set differ {}
    foreach order $chains chain {0 1 2 3 4 5 6 7} {
      if {![dict exists $listed $chain] || [dict get $listed $chain] ne [lmap inst $order { plain_name $inst }]} {
        lappend differ $chain
      }
    }
    check {$differ eq {}} "chain list $::env(SCAN_CHAIN_FILE) matches the layout, chains differing: $differ"
  }

  # Scan enable tree
  set enable_pins {}
  set widest 0
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[is_repeater [$iterm getInst]]} {
          lappend queue [[output_of [$iterm getInst]] getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set missing {}
  set reached_pins [dict create]
  foreach load [reached [[$block findBTerm scan_en] getNet]] {
    lassign $load kind object inverted
    if {$kind eq "pin" && !$inverted} {
      dict set reached_pins $object 1
    }
  }
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && ![dict exists $reached_pins $pin] && ![string match spare_* [$inst getName]]} {
      lappend missing [plain_name $inst]
    }
  }
  check {$missing eq {}} "scan_en reaches every SCE pin but the spare flops' [lrange $missing 0 2]"
  check {$widest <= 8} "scan_en tree drives at most 8 loads a net ($widest)"
}

set lockup_cell sg13g2_dllrq_1
if {[catch {main $repository} message]} {
  puts "ERROR check_floorplan.tcl could not run: $message"
  exit 2
}
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
