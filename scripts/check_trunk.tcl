# Usage: openroad -exit scripts/check_trunk.tcl, with LAYOUT_DEF set to the routed DEF and optionally TRUNK_WIDTH_FACTOR
# (default 2, times each layer's WIDTH in the technology LEF). Exits 1 when a segment is too narrow and 2 when the
# check cannot run.
set failures 0

proc plain_name {object} {
  return [regsub -all {\\(.)} [$object getName] {\1}]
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

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [expr {![string match BLOCK* [[$inst getMaster] getType]]
                && [llength [signal_inputs $inst]] == 1 && [output_of $inst] ne ""}]
}

# Sinks of each engine that a clock net reaches through repeaters, as a dict of engine and count. Sinks outside
# the engines count under "shared".
proc engines_below {net} {
  set id [$net getId]
  if {[dict exists $::engines $id]} {
    return [dict get $::engines $id]
  }
  dict set ::engines $id {}
  set found [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        dict for {engine count} [engines_below $next] {
          dict incr found $engine $count
        }
      }
    } elseif {[regexp {^u_engine([0-9]+)[./]} [plain_name $inst] - engine]} {
      dict incr found $engine
    } else {
      dict incr found shared
    }
  }
  dict set ::engines $id $found
  return $found
}

# The trunk runs from the port through single repeaters, the root buffer first, to the first net that branches.
# The repeaters on that net are the taps.
proc trunk_nets {port} {
  set net [$port getNet]
  set trunk [list $net]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set only [lindex $loads 0]
    if {[llength $loads] != 1 || ![is_repeater [$only getInst]] || [[output_of [$only getInst]] getNet] eq "NULL"} {
      break
    }
    set net [[output_of [$only getInst]] getNet]
    lappend trunk $net
  }
  set taps {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && [[output_of $inst] getNet] ne "NULL"} {
      lappend taps $inst
    }
  }
  return [list $trunk $taps]
}

proc main {} {
  # INPUTS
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
  set factor 2
  if {[info exists ::env(TRUNK_WIDTH_FACTOR)] && $::env(TRUNK_WIDTH_FACTOR) ne ""} {
    set factor $::env(TRUNK_WIDTH_FACTOR)
  }

  # TRUNK
  set port [$block findBTerm core_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on port core_clk"
  }
  set ::engines [dict create]
  lassign [trunk_nets $port] trunk taps
  set served {}
  set tap_list {}
  foreach tap $taps {
    set below [engines_below [[output_of $tap] getNet]]
    set engine ""
    set most 0
    set total 0
    dict for {name count} $below {
      incr total $count
      if {$name ne "shared" && $count > $most} {
        set engine $name
        set most $count
      }
    }
    lappend served $engine
    lappend tap_list "[plain_name $tap] engine $engine ($most of $total sinks)"
  }
  puts "check_trunk: trunk nets [join [lmap net $trunk {plain_name $net}] {, }]; taps [join $tap_list {, }]"
  foreach engine {0 1 2 3} {
    if {$engine ni $served} {
      error "no tap on the trunk serves engine $engine"
    }
  }

  # SEGMENTS
  # SEGMENTS
  # The router enters a cell pin at the layer's own width, with a taper that it writes without the net's rule. A
  # taper counts as a pin neck where the part of it outside the trunk's full-width metal is at most
  # TRUNK_NECK_LIMIT um long; a longer one, or any other narrow segment, fails the check.
  set neck_limit 0.5
  if {[info exists ::env(TRUNK_NECK_LIMIT)] && $::env(TRUNK_NECK_LIMIT) ne ""} {
    set neck_limit $::env(TRUNK_NECK_LIMIT)
  }
  set segments 0
  set narrow {}
  set necks {}
  set longest_neck 0.0
  set narrowest [dict create]
  set unrouted {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [plain_name $net]
      continue
    }
    set wide [dict create]
    set thin {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      set taper [expr {[$path cget -rule] eq "NULL"}]
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set limit [expr {$factor * [$layer getWidth]}]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        incr segments
        if {$width >= $limit} {
          dict lappend wide [$layer getName] $box
        } else {
          lappend thin [list [$layer getName] $box $width $limit $taper]
        }
      }
    }
    foreach item $thin {
      lassign $item name box width limit taper
      lassign $box x0 y0 x1 y1
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set low [expr {$horizontal ? $x0 : $y0}]
      set high [expr {$horizontal ? $x1 : $y1}]
      set covers {}
      foreach cover [expr {[dict exists $wide $name] ? [dict get $wide $name] : {}}] {
        lassign $cover cx0 cy0 cx1 cy1
        if {$horizontal && $cy0 <= $y0 && $cy1 >= $y1} {
          lappend covers [list [expr {max($cx0, $low)}] [expr {min($cx1, $high)}]]
        } elseif {!$horizontal && $cx0 <= $x0 && $cx1 >= $x1} {
          lappend covers [list [expr {max($cy0, $low)}] [expr {min($cy1, $high)}]]
        }
      }
      set uncovered 0
      set reach $low
      foreach cover [lsort -integer -index 0 $covers] {
        lassign $cover from to
        if {$to <= $from} {
          continue
        }
        if {$from > $reach} {
          incr uncovered [expr {$from - $reach}]
        }
        set reach [expr {max($reach, $to)}]
      }
      if {$high > $reach} {
        incr uncovered [expr {$high - $reach}]
      }
      if {$uncovered == 0} {
        continue
      }
      set text [format "%s on %s %.3f um wide, %.2f um long, %.2f um outside full-width metal, at (%.2f, %.2f)" \
        [plain_name $net] $name [expr {double($width) / $dbu}] [expr {double($high - $low) / $dbu}] \
        [expr {double($uncovered) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      if {$taper && double($uncovered) / $dbu <= $neck_limit} {
        lappend necks $text
        set longest_neck [expr {max($longest_neck, double($uncovered) / $dbu)}]
      } else {
        lappend narrow $text
        if {![dict exists $narrowest $name] || $width < [lindex [dict get $narrowest $name] 0]} {
          dict set narrowest $name [list $width $limit]
        }
      }
    }
    foreach {name boxes} $wide {
      foreach box $boxes {
        set width [expr {min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]
        set limit [expr {$factor * [[[$block getTech] findLayer $name] getWidth]}]
        if {![dict exists $narrowest $name] || $width < [lindex [dict get $narrowest $name] 0]} {
          dict set narrowest $name [list $width $limit]
        }
      }
    }
  }
  if {$unrouted ne {}} {
    error "trunk nets without routes: [join $unrouted {, }]"
  }
  if {$segments == 0} {
    error "no wire segments on the trunk"
  }

  # LIMITS
  set layers [lmap {name values} $narrowest {
    format "%s %.3f/%.3f" $name [expr {double([lindex $values 0]) / $dbu}] [expr {double([lindex $values 1]) / $dbu}]
  }]
  set worst ""
  dict for {name values} $narrowest {
    lassign $values width limit
    if {$worst eq "" || double($width) / $limit < [lindex $worst 0]} {
      set worst [list [expr {double($width) / $limit}] $name [expr {double($width) / $dbu}] [expr {double($limit) / $dbu}]]
    }
  }
  lassign $worst - worst_layer worst_width worst_limit
  foreach segment [lrange $narrow 0 19] {
    puts "check_trunk: narrow segment $segment"
  }
  foreach neck $necks {
    puts "check_trunk: pin neck $neck"
  }
  set note "um on $worst_layer, narrowest of $segments segments outside the pin necks, by layer: [join $layers {, }] um"
  append note [format "; %d pin necks at the layer's own width, longest %.2f um outside full-width metal (at most %.2f)" \
    [llength $necks] $longest_neck $neck_limit]
  if {$narrow eq {}} {
    puts [format "PASS trunk_width %.3f %.3f %s" $worst_width $worst_limit $note]
  } else {
    incr ::failures
    puts [format "FAIL trunk_width %.3f %.3f %s; %d narrow segments such as %s" $worst_width $worst_limit $note \
      [llength $narrow] [join [lrange $narrow 0 2] {; }]]
  }
}

if {[catch {main} message]} {
  puts "FAIL trunk_width - - could not run: $message"
  exit 2
}
exit [expr {$failures ? 1 : 0}]
