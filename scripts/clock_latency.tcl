# Usage: openroad -exit scripts/clock_latency.tcl, with LAYOUT_DEF set to the routed DEF, CLOCK_CORNER to slow or
# fast, and optionally CLOCK_SPEF (parasitics of that corner; extracted here at nominal RC when unset). Prints the
# earliest, mean and latest clock arrival at the registers and macro clock pins of each clock, for the chip's
# clock balancing. Exits 2 when it cannot run.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc main {repository} {
  # INPUTS
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set corner [env_or CLOCK_CORNER slow]
  switch $corner {
    slow { set cells slow_1p08V_125C; set macros slow_1p08V_125C }
    fast { set cells fast_1p32V_m40C; set macros fast_1p32V_m55C }
    default { error "unknown corner $corner, expected slow or fast" }
  }
  set def $::env(LAYOUT_DEF)
  if {![file exists $def]} {
    error "missing layout $def"
  }
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
  foreach macro $macro_names {
    read_lef $sram/lef/$macro.lef
    read_liberty $sram/lib/${macro}_$macros.lib
  }
  read_def $def
  set block [ord::get_db_block]

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  source $repository/constraints/mrigal_frm.sdc

  # The chip applies its own on-chip variation, so arrivals are given without the block's 5% derate.
  unset_timing_derate

  # PARASITICS
  set spef [env_or CLOCK_SPEF ""]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "missing parasitics $spef"
    }
    # Flat names hold the hierarchy in dots, so the SPEF's own divider is taken.
    set stream [open $spef]
    set divider ""
    set lines 0
    while {[gets $stream line] >= 0 && [incr lines] < 100} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line - divider]} {
        break
      }
    }
    close $stream
    if {$divider ne ""} {
      sta::set_path_divider $divider
    }
    read_spef $spef
    set parasitics "parasitics [file tail $spef]"
  } else {
    # Extracted parasitics reach the timer only through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile extracted .spef]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    set parasitics "parasitics extracted at nominal RC"
  }

  # SINKS BY CLOCK
  # Edge-triggered registers, and the clock pins of the macros, which the SRAM Liberty does not model as registers.
  foreach clock {core_clk ring_clk} {
    set pins [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]]
    set registers [llength $pins]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach name {A_CLK B_CLK} {
        set pin [get_pins -quiet "[regsub -all {\\(.)} [$inst getName] {\1}]/$name"]
        if {$pin ne "" && [lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
          lappend pins $pin
        }
      }
    }
    if {$registers == 0} {
      error "no register is clocked by $clock"
    }

    # ARRIVALS
    set early {1e9 ""}
    set late {-1e9 ""}
    set sum 0.0
    foreach pin $pins {
      set minimum [get_property $pin arrival_min_rise]
      set maximum [get_property $pin arrival_max_rise]
      if {![string is double -strict $minimum] || ![string is double -strict $maximum] || abs($maximum) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set sum [expr {$sum + $maximum}]
      if {$minimum < [lindex $early 0]} {
        set early [list $minimum [get_full_name $pin]]
      }
      if {$maximum > [lindex $late 0]} {
        set late [list $maximum [get_full_name $pin]]
      }
    }
    puts [format "clock_latency %s %s earliest %.3f mean %.3f latest %.3f ns over %d registers and %d macro clock pins; earliest at %s, latest at %s; %s, no derate" \
      $clock $corner [lindex $early 0] [expr {$sum / [llength $pins]}] [lindex $late 0] $registers \
      [expr {[llength $pins] - $registers}] [lindex $early 1] [lindex $late 1] $parasitics]
  }
}

set repository [file dirname [file dirname [file normalize [info script]]]]
if {[catch {main $repository} message]} {
  puts "FAIL clock_latency - - could not run: $message"
  exit 2
}
exit 0
