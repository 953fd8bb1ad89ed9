# Usage: openroad -exit scripts/noise_timing.tcl, with SIGNOFF_RUN, NOISE_MODE (func, shift or bist), NOISE_CORNER
# (slow or fast) and NOISE_TIMING (the file to write) set. Writes the timer's slews, arrivals, constants and clocks of
# every net, and the required times and capturing clocks of every receiver, from a session that loads the layout as
# sign-off does. A receiver whose paths end at an output port is captured by the clock of that port's
# set_output_delay. Exits 2 when it cannot, or when a net of the database is left out.
source [file join [file dirname [info script]] signoff_session.tcl]

proc refuse {message} {
  puts "FAIL noise_timing - - could not run: $message"
  exit 2
}

foreach name {SIGNOFF_RUN NOISE_MODE NOISE_CORNER NOISE_TIMING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
set mode $::env(NOISE_MODE)
set corner $::env(NOISE_CORNER)
if {$mode ni {func shift bist} || $corner ni {slow fast}} {
  refuse "unknown mode '$mode' or corner '$corner'"
}
set started [clock milliseconds]
set run [file normalize $::env(SIGNOFF_RUN)]
if {[catch { signoff_session $run $corner $mode $repository/constraints/mrigal_frm.sdc } message]} {
  refuse "the sign-off session did not load: $message"
}

# The session must give sign-off's own worst slacks of this mode and corner.
set facts $run/timing/$mode/[corner_name $corner]/sta.tsv
if {[catch { open $facts } channel]} {
  refuse "missing sign-off's timing facts $facts"
}
set reference {}
while {[gets $channel line] >= 0} {
  if {[string match worst\t* $line]} {
    dict set reference [lindex [split $line \t] 1] [lindex [split $line \t] 2]
  }
}
close $channel
foreach side {max min} {
  if {![dict exists $reference $side]} {
    refuse "no worst $side slack in $facts"
  }
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  if {[fill_model_run $run]} {
    puts "noise_timing: worst $side slack [format %.4f $worst] ns with the fill model, sign-off has [dict get $reference $side] ns without fill"
  } elseif {abs($worst - [dict get $reference $side]) > 0.0005} {
    refuse "worst $side slack [format %.4f $worst] ns, sign-off has [dict get $reference $side] ns"
  }
}
sta::find_requireds
set loaded [clock milliseconds]

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# A required time this far out means that no endpoint constrains the pin.
set unconstrained 1e-3

proc all {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# CAPTURING CLOCKS
# An endpoint is captured by the target clocks of the path ends on it and by the clocks of the check arcs that end
# on it. Other pins take the union of what their fanout reaches through cells and wires, leaving out the edges that
# the mode's constants disable. The search stops at register clock pins, so a clock net's receivers name none.
set followed {wire combinational {Latch D to Q} {tristate enable} {tristate disable}}
set checks {setup hold recovery removal}
set capture [dict create]
foreach end [sta::find_timing_paths -path_delay min_max -group_path_count 10000000 -endpoint_path_count 4] {
  set clock [$end target_clk]
  if {$clock ne "NULL"} {
    dict set capture [$end vertex] [get_name $clock] 1
  }
}

proc fanout_clocks {vertex} {
  set clocks [expr {[dict exists $::capture $vertex] ? [dict keys [dict get $::capture $vertex]] : {}}]
  foreach edge [all [$vertex in_edge_iterator]] {
    if {[$edge role] in $::checks} {
      foreach clock [get_property [$edge from_pin] clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  foreach edge [all [$vertex out_edge_iterator]] {
    if {[$edge role] ni $::followed || [$edge is_disabled_constant]} {
      continue
    }
    set to [$edge to]
    if {[info exists ::captured($to)]} {
      lappend clocks {*}$::captured($to)
    } elseif {[[$to pin] is_top_level_port] && [dict exists $::capture $to]} {
      # A path to an output port ends there with the clock of its set_output_delay, and the sweep below never
      # reaches a port because port pins are on no net's pin list.
      lappend clocks {*}[dict keys [dict get $::capture $to]]
    }
  }
  return [lsort -unique $clocks]
}

# NETS
# Every pin's vertices, deepest level first, so that a vertex is reached after its whole fanout.
set vertices {}
foreach net [get_nets *] {
  foreach pin [all [$net pin_iterator]] {
    foreach vertex [$pin vertices] {
      lappend vertices [list [$vertex level] $vertex]
    }
  }
}
foreach item [lsort -integer -decreasing -index 0 $vertices] {
  set vertex [lindex $item 1]
  set ::captured($vertex) [fanout_clocks $vertex]
}

proc vertex_facts {vertex} {
  set facts [dict create slew {} early {} late {} setup {} hold {} launch {}]
  foreach edge {rise fall} {
    foreach side {min max} {
      set slew [$vertex slew $edge $side]
      if {$slew > 0} {
        dict lappend facts slew $slew
      }
      foreach path [all [$vertex path_iterator $edge $side]] {
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] - clock]} {
          refuse "unparsed path tag at [get_full_name [$vertex pin]]: [$path tag]"
        }
        if {$clock ne "NULL"} {
          dict lappend facts launch $clock
        }
        dict lappend facts [expr {$side eq "min" ? "early" : "late"}] [$path arrival]
        set required [$path required]
        if {abs($required) < $::unconstrained} {
          dict lappend facts [expr {$side eq "min" ? "hold" : "setup"}] $required
        }
      }
    }
  }
  return $facts
}

proc figure {values pick} {
  if {![llength $values]} {
    return -
  }
  return [ns [tcl::mathfunc::$pick {*}$values]]
}

proc db_name {pin} {
  if {[$pin is_top_level_port]} {
    return [[sta::sta_to_db_port [$pin port]] getName]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set out [open $::env(NOISE_TIMING).part w]
set written [dict create]
set receivers 0
foreach net [get_nets *] {
  set name [[sta::sta_to_db_net $net] getName]
  set pins [all [$net pin_iterator]]
  set slews {}
  set early {}
  set late {}
  set launch {}
  set constant -
  set clocked 0
  set lines {}
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      set constant $value
    }
    if {[sta::is_clock $pin]} {
      set clocked 1
    }
    set facts [dict create]
    foreach vertex [$pin vertices] {
      dict for {key values} [vertex_facts $vertex] {
        dict lappend facts $key {*}$values
      }
    }
    lappend slews {*}[dict get $facts slew]
    lappend early {*}[dict get $facts early]
    lappend late {*}[dict get $facts late]
    lappend launch {*}[dict get $facts launch]
    if {[sta::Pin_is_load $pin] && ![$pin is_top_level_port]} {
      set clocks [lsort -unique [concat {*}[lmap vertex [$pin vertices] { set ::captured($vertex) }]]]
      set setup [figure [dict get $facts setup] min]
      set hold [figure [dict get $facts hold] max]
      lappend lines [join [list pin [db_name $pin] $setup $hold [expr {[llength $clocks] ? [join $clocks ,] : "-"}]] \t]
      incr receivers
    }
  }
  if {$clocked} {
    set launch {}
    foreach pin $pins {
      lappend launch {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
    }
  }
  set launch [lsort -unique $launch]
  puts $out [join [list net $name [figure $slews min] [figure $early min] [figure $late max] \
                     [expr {[llength $launch] ? [join $launch ,] : "-"}] $constant $clocked] \t]
  foreach line $lines {
    puts $out $line
  }
  dict set written $name 1
}
close $out

# COMPLETENESS
set missing {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $written [$net getName]]} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  refuse "[llength $missing] nets of the database have no line, such as [lrange $missing 0 4]"
}
file rename -force $::env(NOISE_TIMING).part $::env(NOISE_TIMING)
puts [format "noise_timing: %s %s, %d nets, %d receivers, loaded in %.0f s, written in %.0f s" $mode $corner \
        [dict size $written] $receivers [expr {($loaded - $started) / 1000.0}] \
        [expr {([clock milliseconds] - $loaded) / 1000.0}]]
