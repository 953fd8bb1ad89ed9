# Usage: openroad -exit scripts/fill_timing.tcl, with SIGNOFF_RUN (a sign-off run folder, or the one that the
# fill-aware extraction wrote), TIMING_MODE (func, shift or bist), TIMING_CORNER (slow or fast) and TIMING_OUT set.
# Worst late (setup, recovery) and early (hold, removal) slack of the mode at the corner, in sign-off's session order,
# with the number of failing endpoints and their total, one line each in TIMING_OUT.
source [file join [file dirname [info script]] signoff_session.tcl]

proc refuse {message} {
  puts "FAIL fill_timing - - could not run: $message"
  exit 2
}

foreach name {SIGNOFF_RUN TIMING_MODE TIMING_CORNER TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
set run [file normalize $::env(SIGNOFF_RUN)]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
if {$mode ni {func shift bist} || $corner ni {slow fast}} {
  refuse "mode '$mode' or corner '$corner' unknown"
}
if {[catch { signoff_session $run $corner $mode $repository/constraints/mrigal_frm.sdc } message]} {
  refuse "the sign-off session did not load: $message"
}
if {![sta::crpr_enabled]} {
  refuse "common path pessimism removal is off"
}
set parasitics [expr {[fill_model_run $run] ? "fill" : "signoff"}]
set out [open $::env(TIMING_OUT) w]
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total 0.0
  set failing 0
  set seen {}
  foreach end [sta::find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000] {
    set key [$end check_role]\t[get_full_name [$end pin]]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    set total [expr {$total + [$end slack] * 1e9}]
    incr failing
  }
  set line [join [list $mode $corner $side $parasitics [format %.4f $worst] [format %.4f $total] $failing] \t]
  puts $out $line
  puts "fill_timing: $line"
}
close $out
