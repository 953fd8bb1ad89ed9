# Usage: $(LAYOUT_SHELL) -exit scripts/handoff_liberty.tcl, with LAYOUT_ODB, SPEF, MODEL_CORNER (slow, fast or
# typ), MODEL_MODE (func or shift), HANDOFF_SDC (the hand-off SDC of that mode), MODEL_SDC and LIBERTY set. Writes
# the timing model of the final layout in one mode at one corner. Each corner takes a session of its own, because
# with several corners loaded the model of the fast one takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

# CORNER
switch $::env(MODEL_CORNER) {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set description "slow corner (1.08 V, 125 C, maximum RC)"
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set description "fast corner (1.32 V, -40 C for the cells and -55 C for the SRAMs, minimum RC)"
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    set description "typical corner (1.20 V, 25 C, nominal RC)"
  }
  default { error "handoff_liberty.tcl: unknown corner $::env(MODEL_CORNER)" }
}

# LIBRARIES, LAYOUT AND PARASITICS
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The model writer counts a port's driving cell into every arc, so the mode's hand-off SDC is read without its
# set_driving_cell lines.
set mode $::env(MODEL_MODE)
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
if {![regexp "\n# the final layout in the $mode mode\\." $text]} {
  error "handoff_liberty.tcl: $::env(HANDOFF_SDC) is not the hand-off SDC of the $mode mode"
}
set lines [split $text \n]
set out [open $::env(MODEL_SDC) w]
set command ""
set driving ""
set budgets {}
foreach line $lines {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    append driving $command
  } else {
    puts -nonewline $out $command
  }
  if {[regexp {^\s*set_(input|output)_delay\s} $command]
      && [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\] -max \S+ \[get_ports \{([^\}]*)\}\]} $command - pin \
            ports]} {
    lappend budgets $pin $ports
  }
  set command ""
}
close $out
read_sdc $::env(MODEL_SDC)

# MODEL
# The func views keep their library name, so a chip top that loads them needs no change.
set cell [[ord::get_db_block] getName]
if {$mode eq "func"} {
  set library ${cell}_$cell_corner
} else {
  set library ${cell}_${mode}_$cell_corner
}
set raw $::env(LIBERTY).raw
write_timing_model -library_name $library -cell_name $cell $raw

# LATENCY-FREE BOUNDS
# A set_max_delay -ignore_clock_latency counts no clock latency, but the writer's arcs count from the block's clock
# pin with the tree inside. Where such a bound decides a port, its setup arcs get back the capture latency, and its
# late clock-to-output arcs lose the launch latency and gain the budget's reference arrival, which a chip adds to
# the budget. Each row is moved at its own clock slew, once the session has timed the writer's figure again.
proc ns {seconds} {
  expr {$seconds * 1e9}
}

proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    if {$worst eq {} || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# An input's bounded paths at one clock slew, in ns: the latency that the writer's arc leaves out of the worst one,
# that arc at zero data slew, and the worst bounded slack
proc capture_row {port clock edge} {
  set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1]
  set worst Inf
  set counted Inf
  set arc -Inf
  foreach end $ends {
    if {![$end is_path_delay]} {
      error "handoff_liberty.tcl: $port has bounded and clocked paths to $clock, which one arc cannot carry"
    }
    set latency [ns [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
    set slack [ns [$end slack]]
    set data [ns [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
    set worst [expr {min($worst, $slack)}]
    set counted [expr {min($counted, $slack + $latency)}]
    set arc [expr {max($arc, $data + [ns [$end margin]] - $latency)}]
  }
  if {$worst == Inf} {
    error "handoff_liberty.tcl: no path from $port to $clock on a $edge edge"
  }
  list [expr {$counted - $worst}] $arc $worst
}

# An output's bounded paths at one clock slew, in ns: the writer's arc, the longest path without launch latency,
# and the worst bounded slack
proc launch_row {port clock edge clock_edge} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay max \
              -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  set arc -Inf
  set free -Inf
  set worst Inf
  foreach end $ends {
    set start [get_property $end startpoint]
    set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "is_register_clock==1"]
    if {![$end is_path_delay] || [llength $clock_pins] != 1} {
      error "handoff_liberty.tcl: $port has a path from $clock at [get_full_name $start] that is not a bounded\
             register path"
    }
    set latency [get_property [lindex $clock_pins 0] arrival_max_$clock_edge]
    set data [ns [$end data_arrival_time]]
    set arc [expr {max($arc, $latency + $data)}]
    set free [expr {max($free, $data)}]
    set worst [expr {min($worst, [ns [$end slack]])}]
  }
  if {$free == -Inf} {
    error "handoff_liberty.tcl: no path from $clock to $port on a $edge edge"
  }
  list $arc $free $worst
}

# Tables of the raw model: templates by name, and every delay or constraint table with its rows' line numbers
set stream [open $raw]
set model [split [read $stream] \n]
close $stream
set templates [dict create]
set tables {}
set template ""
set pin ""
set table ""
set number -1
foreach line $model {
  incr number
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line - template]} {
    continue
  }
  if {$template ne "" && [regexp {^\s*variable_1 : (\w+);} $line - variable]} {
    dict set templates $template variable $variable
  } elseif {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line - index]} {
    dict set templates $template slews [split $index ,]
    set template ""
  } elseif {[regexp {^\s*pin\("([^"]+)"\) \{} $line - pin]} {
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
    set early 0
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line - related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line - type]} {
  } elseif {[regexp {^\s*sdf_cond : } $line]} {
    set early 1
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\) \{} $line - kind \
                 table_template]} {
    set table [list pin $pin related $related type $type early $early kind $kind template $table_template rows {}]
  } elseif {$table ne "" && [regexp {"[^"]*"} $line]} {
    dict lappend table rows $number
    if {[string match {*);} $line]} {
      lappend tables $table
      set table ""
    }
  }
}

# Ports decided by a set_max_delay, each with the clock of its arc
set clock_ports [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "handoff_liberty.tcl: clock [get_name $clock] has [llength $sources] sources"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}
set bounded {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output} || $port in [dict values $clock_ports]} {
    continue
  }
  dict for {clock clock_port} $clock_ports {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 1 \
                  -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max -group_path_count 1 \
                  -endpoint_path_count 1]
    }
    set end [worst_end $ends]
    if {$end ne {} && [$end is_path_delay]} {
      lappend bounded [list $port $direction $clock]
    }
  }
}

# Each port's -max budget reference pin
set references [dict create]
foreach {pin ports} $budgets {
  foreach port [get_ports $ports] {
    dict set references [get_full_name $port] $pin
  }
}

# Inputs first, at the block's derates like the writer's setup arcs. A bound that counts latency keeps the
# writer's arcs, and shows as a worst slack that moves with the clock slew.
set corrections {}
set outputs {}
foreach item $bounded {
  lassign $item port direction clock
  set clock_port [dict get $clock_ports $clock]
  set found 0
  foreach table $tables {
    dict with table {}
    if {$pin ne $port || $related ne $clock_port} {
      continue
    }
    if {$direction eq "output"} {
      if {!$early && [regexp {^(rising|falling)_edge$} $type]} {
        lappend outputs [list $port $clock $table]
        set found 1
      }
      continue
    }
    if {![regexp {^(setup|recovery)_(rising|falling)$} $type]} {
      continue
    }
    set found 1
    if {[dict exists $references $port]} {
      error "handoff_liberty.tcl: bounded input $port has a budget reference pin, which the correction does not take"
    }
    if {[dict get $templates $template variable] ne "related_pin_transition"} {
      error "handoff_liberty.tcl: the rows of $port's $type table are not the clock slew"
    }
    set edge [expr {$kind eq "rise_constraint" ? "rise" : "fall"}]
    set slews [dict get $templates $template slews]
    if {[llength $slews] != [llength $rows]} {
      error "handoff_liberty.tcl: $port's $kind table has [llength $rows] rows for [llength $slews] clock slews"
    }
    set deltas {}
    set worst {}
    foreach slew $slews line $rows {
      set_input_transition $slew [get_ports $clock_port]
      lassign [capture_row $port $clock $edge] delta arc slack
      set writer [lindex [split [lindex [regexp -inline {"([^"]*)"} [lindex $model $line]] 1] ,] 0]
      if {abs($writer - $arc) > 0.001} {
        error "handoff_liberty.tcl: $port's $kind arc from $clock at clock slew $slew is $writer ns in the model and\
               [format %.5f $arc] ns in the session"
      }
      lappend deltas $delta
      lappend worst $slack
    }
    set_input_transition 0 [get_ports $clock_port]
    if {abs([lindex $worst end] - [lindex $worst 0]) > 0.001} {
      puts "handoff_liberty: $port to $clock is bounded with clock latency, its arcs stay as written"
      continue
    }
    lappend corrections [list $table $deltas]
  }
  if {!$found} {
    error "handoff_liberty.tcl: the model has no arc for bounded $direction $port and clock $clock"
  }
}

# Outputs then, at nominal delay and without external loads like the writer's clock-to-output arcs. The
# reference arrival is taken with the ports' driving cells, as the budgets count from it in the block.
foreach derate {-early -late} {
  set_timing_derate $derate 1.0 -cell_delay
  set_timing_derate $derate 1.0 -net_delay
}
set_load 0 [all_outputs]
set launch {}
foreach item $outputs {
  lassign $item port clock table
  dict with table {}
  set clock_port [dict get $clock_ports $clock]
  if {[dict get $templates $template variable] ne "input_net_transition"} {
    error "handoff_liberty.tcl: the rows of $port's $type table are not the clock slew"
  }
  set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
  set clock_edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
  set slews [dict get $templates $template slews]
  if {[llength $slews] != [llength $rows]} {
    error "handoff_liberty.tcl: $port's $kind table has [llength $rows] rows for [llength $slews] clock slews"
  }
  set arcs {}
  set free -Inf
  set worst {}
  foreach slew $slews line $rows {
    set_input_transition $slew [get_ports $clock_port]
    lassign [launch_row $port $clock $edge $clock_edge] arc path slack
    set writer [lindex [split [lindex [regexp -inline {"([^"]*)"} [lindex $model $line]] 1] ,] 0]
    # The late group lies up to 4 ps above the early one, which the session's nominal path matches.
    if {$writer < $arc - 0.001 || $writer > $arc + 0.005} {
      error "handoff_liberty.tcl: $port's late $kind arc from $clock at clock slew $slew is $writer ns in the model\
             and [format %.5f $arc] ns in the session"
    }
    lappend arcs $arc
    lappend worst $slack
    set free [expr {max($free, $path)}]
  }
  set_input_transition 0 [get_ports $clock_port]
  if {abs([lindex $worst end] - [lindex $worst 0]) > 0.001} {
    puts "handoff_liberty: $clock to $port is bounded with clock latency, its arcs stay as written"
    continue
  }
  lappend launch [list $table $arcs $free [expr {[dict exists $references $port] ? [dict get $references $port] : ""}]]
}
if {$launch ne {}} {
  # The sweeps above leave a slew on the clock ports, which the driving cells replace on purpose.
  suppress_message STA 9740
  uplevel #0 $driving
}
foreach item $launch {
  lassign $item table arcs free reference
  set arrival 0.0
  if {$reference ne ""} {
    set arrival [get_property [get_pins $reference] arrival_max_rise]
  }
  lappend corrections [list $table [lmap arc $arcs { expr {$free + $arrival - $arc} }]]
}

# Rows moved in the raw model
set moved {}
foreach item $corrections {
  lassign $item table deltas
  dict with table {}
  foreach line $rows delta $deltas {
    set text [lindex $model $line]
    regexp -indices {"[^"]*"} $text span
    lassign $span first last
    set values [lmap value [split [string range $text [expr {$first + 1}] [expr {$last - 1}]] ,] {
      format %.5f [expr {$value + $delta}]
    }]
    lset model $line [string replace $text $first $last "\"[join $values ,]\""]
  }
  set edge [string map {_constraint "" cell_ ""} $kind]
  lappend moved [format "     %s %s %s %s %+.4f %+.4f" $pin $type $related $edge [lindex $deltas 0] \
                   [lindex $deltas end]]
  puts "handoff_liberty: $pin $type $related $kind moved by [format %+.4f [lindex $deltas 0]] to\
        [format %+.4f [lindex $deltas end]] ns"
}

# NOTE OF ORIGIN
# The writer's comments give way to the project's note, which also says how early and late times are told apart
# and which arcs were moved from the writer's figures.
set out [open $::env(LIBERTY) w]
puts $out "/* Generated by 'make handoff' with scripts/handoff_liberty.tcl from the final layout, at the $description,"
puts $out "   in the $mode mode. Do not edit. Each arc may be given twice: the timing group with an sdf_cond holds the"
puts $out "   early times, the other the late ones."
if {$moved eq {}} {
  puts $out "   No port of this mode is decided by a set_max_delay -ignore_clock_latency. */"
} else {
  puts $out "   The ports below are decided by a set_max_delay -ignore_clock_latency, which counts no clock"
  puts $out "   latency, while the writer relates each arc to the clock pin with the clock tree inside. Their setup"
  puts $out "   arcs have the capture latency added back, and their late clock-to-output arcs have the launch"
  puts $out "   latency taken off and the arrival at the budget's reference pin added, because a chip moves the"
  puts $out "   budget by that arrival. Each row is moved at its own clock slew, by the figures below from the first"
  puts $out "   row to the last, in ns:"
  puts $out "[join $moved \n] */"
}
foreach line [split [string trimright [join $model \n] \n] \n] {
  if {[regexp {^\s*/\*.*\*/\s*$} $line]} {
    continue
  }
  puts $out $line
}
close $out
file delete $raw
