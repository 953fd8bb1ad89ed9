# The tree builder balances each tap's tree on its own, and the four trees differ by up to a quarter of a
# nanosecond. Buffers are added behind the early taps until each tree's mean latency meets the latest one.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Clock pins of registers and macros below a net, through buffers, inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs [llength [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]
      set output [signal_output $inst]
      if {$output ne "" && ($inputs == 1 || [$inst findITerm GCLK] ne "NULL")} {
        lappend queue [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SINKS BY TAP
set taps {}
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_tap_[0-3]$} [$inst getName]]} {
    lappend taps $inst
    dict set sinks [$inst getName] [clock_sinks [[$inst findITerm X] getNet]]
  }
}
if {[llength $taps] != 4} {
  error "clock_balance.tcl: [llength $taps] taps found, 4 expected"
}

# DELAY STAGES
set step 0.05
set most_stages 8
estimate_parasitics -placement
set latency [dict create]
foreach tap $taps {
  dict set latency [$tap getName] [mean_latency [dict get $sinks [$tap getName]]]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
foreach tap $taps {
  set name [$tap getName]
  set before [dict get $latency $name]
  set stages 0
  while {$target - [dict get $latency $name] > $step && $stages < $most_stages} {
    incr stages
    set stage [odb::dbInst_create $block [$tap getMaster] ${name}_delay_$stages]
    $stage setLocation {*}[$tap getLocation]
    $stage setPlacementStatus PLACED
    set tree [[$tap findITerm X] getNet]
    set link [odb::dbNet_create $block ${name}_stage_$stages]
    $link setSigType CLOCK
    set kept [$tap isDoNotTouch]
    $tap setDoNotTouch 0
    [$tap findITerm X] disconnect
    [$tap findITerm X] connect $link
    $tap setDoNotTouch $kept
    [$stage findITerm A] connect $link
    [$stage findITerm X] connect $tree
    $stage setDoNotTouch 1
    set tap $stage
    estimate_parasitics -placement
    dict set latency $name [mean_latency [dict get $sinks $name]]
  }
  puts [format "clock_balance: %s mean latency %.3f ns, %d stages added, now %.3f ns against %.3f ns" \
    $name $before $stages [dict get $latency $name] $target]
}

# MACRO CLOCK PINS
# The tree builder clocks the SRAMs up to 0.2 ns ahead of the registers of their tree, which no path needs. Each
# macro whose clock pins come early gets a buffer of its own in front of them, of the size that brings their mean
# arrival nearest to the mean over the registers of its tree.
set macro_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set macro_early_limit 0.03
estimate_parasitics -placement
foreach tap_name [lsort [dict keys $sinks]] {
  set registers {}
  set macro_pins [dict create]
  foreach pin [dict get $sinks $tap_name] {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] isBlock]} {
      dict lappend macro_pins [$inst getName] $pin
    } else {
      lappend registers $pin
    }
  }
  set register_mean [mean_latency $registers]
  foreach macro [lsort [dict keys $macro_pins]] {
    set pins [dict get $macro_pins $macro]
    set before [expr {[mean_latency $pins] - $register_mean}]
    set offset $before
    set chosen none
    if {$offset < -$macro_early_limit} {
      # The macro's clock pins may hang on different leaf nets: one buffer for each net.
      set inst [$block findInst $macro]
      set groups [dict create]
      foreach pin $pins {
        set iterm [$inst findITerm [file tail $pin]]
        dict lappend groups [[$iterm getNet] getName] $pin
      }
      set buffers {}
      foreach net [lsort [dict keys $groups]] {
        set group [dict get $groups $net]
        set pin_box [[$inst findITerm [file tail [lindex $group 0]]] getBBox]
        set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
        set name [string map {/ _} $macro]_clock_[llength $buffers]
        insert_buffer -buffer_cell [lindex $macro_buffers 0] -load_pins [get_pins $group] \
          -location $location -buffer_name $name -net_name ${name}_net
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
          set buffer [$block findInst [get_full_name [get_cells ${name}*]]]
        }
        lappend buffers $buffer
      }
      set best_offset 1e9
      foreach master $macro_buffers {
        foreach buffer $buffers {
          $buffer swapMaster [$db findMaster $master]
        }
        estimate_parasitics -placement
        set trial [expr {[mean_latency $pins] - $register_mean}]
        if {abs($trial) < abs($best_offset)} {
          set best_offset $trial
          set chosen $master
        }
      }
      if {abs($best_offset) < abs($offset)} {
        foreach buffer $buffers {
          $buffer swapMaster [$db findMaster $chosen]
          $buffer setDoNotTouch 1
        }
        set chosen "[llength $buffers] x $chosen"
      } else {
        foreach buffer $buffers {
          # remove_buffers with no instance strips every buffer, the tree too
          set unused [get_cells [$buffer getName]]
          if {[llength $unused] != 1} {
            error "clock_balance.tcl: buffer [$buffer getName] not found for removal"
          }
          remove_buffers $unused
        }
        set chosen none
      }
      estimate_parasitics -placement
      set offset [expr {[mean_latency $pins] - $register_mean}]
    }
    puts [format "clock_balance: %s clock %+.3f ns from its tree's register mean, %+.3f ns before, buffer %s" \
      $macro $offset $before $chosen]
  }
}
