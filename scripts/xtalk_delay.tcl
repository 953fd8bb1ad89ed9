# Usage: openroad -exit scripts/xtalk_delay.tcl, with SIGNOFF_RUN, XTALK_MODE (func, shift or bist), XTALK_CHECK
# (setup or hold), XTALK_WORK and NOISE_SPEF (the noise extraction at nominal RC) set. XTALK_SDC, XTALK_RUNS,
# XTALK_FACTORS and XTALK_WIDE_FACTORS change the constraints, the runs and their factors. Exits 1 when the bound
# misses and 2 when it cannot run.
source [file join [file dirname [info script]] signoff_session.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc refuse {message} {
  puts "FAIL $::name - - could not run: $message"
  exit 2
}

set mode [env_or XTALK_MODE ""]
set check [env_or XTALK_CHECK ""]
set name xtalk_${check}_$mode
if {$mode ni {func shift bist} || $check ni {setup hold}} {
  refuse "XTALK_MODE '$mode' or XTALK_CHECK '$check' unknown"
}
set corner [dict get {setup slow hold fast} $check]
set side [dict get {setup max hold min} $check]
set run [file normalize [env_or SIGNOFF_RUN ""]]
set work [file normalize [env_or XTALK_WORK build/checks/xtalk_delay]]
set sdc [file normalize [env_or XTALK_SDC $repository/constraints/mrigal_frm.sdc]]
file mkdir $work

# RUNS
# Each run is {label parasitics late early}. The bound alone has a bar; the others are listed for judgement.
set runs {}
foreach label [env_or XTALK_RUNS "bound wide noise"] {
  switch $label {
    bound { lappend runs [list bound signoff {*}[env_or XTALK_FACTORS "2 0"]] }
    wide { lappend runs [list wide signoff {*}[env_or XTALK_WIDE_FACTORS "3 -1"]] }
    noise { lappend runs [list noise noise {*}[env_or XTALK_FACTORS "2 0"]] }
    default { refuse "unknown run '$label' in XTALK_RUNS" }
  }
}
foreach item $runs {
  lassign $item label parasitics late early
  if {$parasitics eq "noise" && ![file readable [env_or NOISE_SPEF ""]]} {
    refuse "missing the noise extraction NOISE_SPEF '[env_or NOISE_SPEF ""]'"
  }
  if {![string is double -strict $late] || ![string is double -strict $early] || $late <= $early} {
    refuse "run $label needs a late factor above its early factor, not '$late' and '$early'"
  }
}

# SIGN-OFF FIGURES
# One slack per check role and endpoint, the worst where the endpoint ends paths of several groups.
proc signoff_slacks {file side} {
  set slacks {}
  set worst ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} {
      set worst [lindex $fields 2]
    }
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    lassign $fields - - role - slack endpoint startpoint
    if {![string is double -strict $slack]} {
      close $channel
      error "unparsed line in $file: $line"
    }
    set key $role\t$endpoint
    if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 0]} {
      dict set slacks $key [list $slack $startpoint]
    }
  }
  close $channel
  if {$worst eq "" || ![dict size $slacks]} {
    error "no $side slacks in $file"
  }
  return [list $worst $slacks]
}

set facts $run/timing/$mode/[corner_name $corner]/sta.tsv
if {![file readable $facts]} {
  refuse "missing sign-off's timing facts $facts"
}
if {[catch { signoff_slacks $facts $side } result]} {
  refuse $result
}
lassign $result signoff_worst signoff
set signoff_tns 0.0
set signoff_failing 0
foreach item [dict values $signoff] {
  set slack [lindex $item 0]
  if {$slack < 0} {
    set signoff_tns [expr {$signoff_tns + $slack}]
    incr signoff_failing
  }
}

# SESSION
if {[catch { signoff_session $run $corner $mode $sdc } message]} {
  refuse "the sign-off session did not load: $message"
}
if {![sta::crpr_enabled]} {
  refuse "common path pessimism removal is off"
}
set reproduced [ns [sta::worst_slack_cmd $side]]
if {[fill_model_run $run]} {
  puts "INFO $name session with the fill model: worst $check slack $reproduced ns at factor 1, sign-off $signoff_worst ns without fill"
} else {
  if {abs($reproduced - $signoff_worst) > 0.0005 && $sdc eq "$repository/constraints/mrigal_frm.sdc"} {
    refuse "worst $check slack $reproduced ns at factor 1, sign-off has $signoff_worst ns"
  }
  puts "INFO $name session reproduces sign-off's worst $check slack: $reproduced ns, sign-off $signoff_worst ns"
}

proc wire_totals {} {
  set scene [sta::cmd_scene]
  set early 0.0
  set late 0.0
  foreach net [get_nets *] {
    set early [expr {$early + [$net wire_capacitance $scene min]}]
    set late [expr {$late + [$net wire_capacitance $scene max]}]
  }
  return [list [expr {$early * 1e12}] [expr {$late * 1e12}]]
}

proc unannotated {args} {
  with_output_to_variable text [list report_parasitic_annotation {*}$args]
  if {![regexp {Found (\d+) unannotated drivers} $text - count]} {
    error "cannot read report_parasitic_annotation: $text"
  }
  return $count
}

set nominal_wire [lindex [wire_totals] 1]
set nominal_unannotated [unannotated]

# NOISE EXTRACTION
# It is written at nominal RC. The copy gets the C_UNIT of sign-off's parasitics at this corner, which scales
# sign-off's own extraction in the same way.
proc corner_copy {nominal reference copy} {
  if {[spef_header $nominal *C_UNIT] ne "1 PF"} {
    error "$nominal has C_UNIT [spef_header $nominal *C_UNIT], expected 1 PF"
  }
  set unit [spef_header $reference *C_UNIT]
  set from [open $nominal]
  set to [open $copy w]
  while {[gets $from line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $to "*C_UNIT $unit"
      break
    }
    puts $to $line
  }
  fcopy $from $to
  close $from
  close $to
}

# FACTORS
# The timer scales coupling by -coupling_reduction_factor only where the coupling capacitors are kept. Without
# -keep_capacitive_coupling any factor other than 0 reads as 1.
proc read_factored {spef side factor} {
  read_signoff_spef $spef -$side -keep_capacitive_coupling -coupling_reduction_factor $factor
}

# Launch and capture halves of the worst register to register paths. A pin that both pass through must show the
# late parasitics in the late half, which proves that the timer gives early and late paths their own. Where the
# halves cross a pin on opposite edges, as into a lockup latch, only a difference well above that of the rise and
# fall pin capacitances counts.
proc shared_caps {side {count 3}} {
  with_output_to_variable text [list report_checks -path_delay $side -from [all_registers -clock_pins] \
                                  -to [all_registers -data_pins] -group_path_count $count -format full_clock_expanded \
                                  -fields {cap slew} -digits 4]
  set pairs {}
  set half launch
  set caps {}
  foreach line [split $text \n] {
    if {[string match *Startpoint:* $line]} {
      set half launch
      set caps {}
    } elseif {[string match {*data arrival time*} $line]} {
      set half capture
    } elseif {[string match {*data required time*} $line] && $half eq "capture"} {
      set half done
    } elseif {[regexp {^\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ ([v^]) (\S+) \(} $line - cap edge pin]} {
      if {$half eq "launch"} {
        dict set caps $pin [list $edge $cap]
      } elseif {$half eq "capture" && [dict exists $caps $pin]} {
        lassign [dict get $caps $pin] launch_edge launch_cap
        lappend pairs [list $pin [expr {$launch_edge eq $edge}] $launch_cap $cap]
      }
    }
  }
  return [list $text $pairs]
}

proc slowest_slew {end start side} {
  set slowest 0.0
  set where -
  foreach pin [[$end path] pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew $edge $side]
      if {$slew > $slowest} {
        set slowest $slew
        set where [get_full_name $pin]
      }
    }
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  return [list [ns $slowest] $where]
}

set status 0
set verdicts {}
set summary [open $work/${mode}_$check.summary.tsv w]
foreach item $runs {
  lassign $item label parasitics late early
  set spef [signoff_spef $run $corner]
  if {$parasitics eq "noise"} {
    set spef $work/${mode}_${check}_noise.spef
    if {[catch { corner_copy $::env(NOISE_SPEF) [signoff_spef $run $corner] $spef } message]} {
      refuse $message
    }
  }

  # With the fill model, late paths read the extraction without fill plus twice the fill's capacitance and early
  # paths the extraction without fill (specification, Fill in timing).
  set late_spef $spef
  set early_spef $spef
  if {[fill_model_run $run] && $parasitics eq "signoff"} {
    set late_spef [file rootname $spef].late.spef
    set early_spef [file rootname $spef].early.spef
    foreach file [list $late_spef $early_spef] {
      if {![file readable $file]} {
        refuse "missing the fill model's $file"
      }
    }
  }

  # The timer refuses a negative factor. The nearest it takes is 0.
  set note ""
  if {[catch { read_factored $late_spef max $late } message]} {
    refuse "late factor $late: $message"
  }
  if {[catch { read_factored $early_spef min $early } message]} {
    if {$message ne "STA-0572"} {
      refuse "early factor $early: $message"
    }
    set note "early factor $early refused by the timer (STA-0572, not a positive float), 0 used"
    set early 0
    if {[catch { read_factored $early_spef min $early } message]} {
      refuse "early factor 0: $message"
    }
  }
  if {$parasitics eq "noise"} {
    file delete $spef
  }

  # PARASITICS CHECK
  lassign [wire_totals] early_wire late_wire
  set coupling [expr {($late_wire - $early_wire) / ($late - $early)}]
  if {$parasitics eq "signoff" && ![fill_model_run $run]} {
    set expected_late [expr {$nominal_wire + ($late - 1) * $coupling}]
    if {abs($late_wire - $expected_late) > 0.005 * $nominal_wire} {
      refuse "run $label: late wire capacitance [format %.2f $late_wire] pF, expected [format %.2f $expected_late] pF\
              from factors $late and $early"
    }
  }
  foreach object {default_min default_max} {
    if {[unannotated -name $object] != $nominal_unannotated} {
      refuse "run $label: [unannotated -name $object] drivers without parasitics in $object, $nominal_unannotated in\
              sign-off's"
    }
  }
  # The three worst paths first; where none of their shared clock pins carries coupling, as with the fill model
  # in shift on the noise extraction, thirty.
  foreach count {3 30} {
  lassign [shared_caps $side $count] text pairs
  set apart 0
  foreach pair $pairs {
    lassign $pair pin same launch capture
    set later [expr {$side eq "max" ? $launch - $capture : $capture - $launch}]
    if {!$same} {
      if {$later > 0.01} {
        incr apart
      }
      continue
    }
    if {$later < -0.00005} {
      refuse "run $label: $pin has [expr {$side eq "max" ? "less" : "more"}] load on the launch path ($launch pF)\
              than on the capture path ($capture pF)"
    }
    if {$later > 0.00005} {
      incr apart
    }
  }
  if {$apart} {
    break
  }
  }
  if {!$apart} {
    refuse "run $label: no clock pin shared by launch and capture shows the early and late parasitics apart"
  }
  set report [open $work/${mode}_${check}_$label.rpt w]
  puts $report $text
  close $report
  puts "INFO $name run $label: wire capacitance early [format %.1f $early_wire] pF, late [format %.1f $late_wire] pF,\
        nominal [format %.1f $nominal_wire] pF, coupling [format %.1f $coupling] pF, $apart clock pins of both halves\
        more loaded on the late side[expr {$note eq "" ? "" : ", $note"}]"

  # ENDPOINTS
  # The path ends live only until the next search, so the worst slack is asked for first.
  set worst [ns [sta::worst_slack_cmd $side]]
  set here {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key [$end check_role]\t[get_full_name [$end pin]]
    set slack [ns [$end slack]]
    if {![dict exists $here $key] || $slack < [lindex [dict get $here $key] 0]} {
      dict set here $key [list $slack [get_full_name [get_property $end startpoint]] $end]
    }
  }
  set tns 0.0
  set misses {}
  set losses {}
  dict for {key entry} $here {
    lassign $entry slack
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      lappend misses [list $slack $key]
    }
    if {[dict exists $signoff $key]} {
      lappend losses [list [expr {[lindex [dict get $signoff $key] 0] - $slack}] $key]
    }
  }
  set unmatched [expr {[dict size $here] - [llength $losses]}]
  set misses [lsort -real -index 0 $misses]
  set losses [lrange [lsort -real -decreasing -index 0 $losses] 0 9]

  # TABLE
  set factors $late/$early
  set table [open $work/${mode}_${check}_$label.tsv w]
  set row [list $mode [corner_name $corner] $check $parasitics $factors $worst [format %.4f $tns] [llength $misses] \
             $signoff_worst [format %.4f $signoff_tns] $signoff_failing]
  puts $table [join {# mode corner check parasitics late/early worst_ns tns_ns failing signoff_worst_ns signoff_tns_ns
                      signoff_failing} \t]
  puts $table [join $row \t]
  puts $summary [join [concat $label $row] \t]
  if {$note ne ""} {
    puts $table "# $note"
  }
  puts $table "# $unmatched endpoints have no sign-off slack of the same role"
  puts $table "# paths losing most against sign-off"
  puts $table "# role\tendpoint\tstartpoint\tslack_ns\tsignoff_slack_ns\tloss_ns\tslowest_slew_ns\tslowest_at"
  foreach loss $losses {
    lassign $loss amount key
    lassign [dict get $here $key] slack startpoint end
    set before [format %.4f [lindex [dict get $signoff $key] 0]]
    puts $table [join [list $key $startpoint $slack $before [format %.4f $amount] \
                         {*}[slowest_slew $end $startpoint $side]] \t]
  }
  puts $table "# failing endpoints"
  puts $table "# role\tendpoint\tstartpoint\tslack_ns\tsignoff_slack_ns\tslowest_slew_ns\tslowest_at"
  foreach miss $misses {
    set key [lindex $miss 1]
    lassign [dict get $here $key] slack startpoint end
    set before -
    if {[dict exists $signoff $key]} {
      set before [format %.4f [lindex [dict get $signoff $key] 0]]
    }
    puts $table [join [list $key $startpoint $slack $before {*}[slowest_slew $end $startpoint $side]] \t]
  }
  close $table

  # VERDICT
  # Verdicts are printed once every run is through, so that a crash in a later run leaves no verdict behind.
  set listed [lmap miss [lrange $misses 0 9] { format "%s %s" [lindex [split [lindex $miss 1] \t] 1] [lindex $miss 0] }]
  set detail "factors $factors, [llength $misses] failing endpoints, TNS [format %.4f $tns] ns,\
              sign-off $signoff_worst ns"
  if {$label eq "bound"} {
    if {$worst >= 0} {
      lappend verdicts "PASS $name $worst 0 $detail"
    } else {
      lappend verdicts "FAIL $name $worst 0 $detail, worst [join $listed {, }]; see $work/${mode}_${check}_$label.tsv"
      set status 1
    }
  } else {
    set listing [expr {[llength $listed] ? ": [join $listed {, }]" : ""}]
    lappend verdicts "INFO ${name}_$label $worst 0 $parasitics parasitics, $detail$listing"
  }
}
close $summary
puts [join $verdicts \n]
exit $status
