# Usage: openroad -exit scripts/fill_power.tcl, with SIGNOFF_RUN (a sign-off run folder, or the one that the
# fill-aware extraction wrote) and POWER_OUT set.
# Total power of the workload on the run's database and slow-corner parasitics, with the activity, port loads and
# libraries that sign-off's power check used on the same layout, summed over the leaf instances.
proc refuse {message} {
  puts "FAIL fill_power - - could not run: $message"
  exit 2
}
foreach name {SIGNOFF_RUN POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    refuse "$name is not set"
  }
}
set run [file normalize $::env(SIGNOFF_RUN)]
set libraries [concat [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
                      [lsort [glob -nocomplain $run/power/macro*.lib]]]
set spef $run/parasitics/slow_1p08V_125C.spef
foreach file [concat $libraries [list $run/layout/final.odb $spef $run/power/ports.sdc $run/activity/activity.tcl]] {
  if {![file readable $file]} {
    refuse "missing $file"
  }
}
if {[llength $libraries] < 4} {
  refuse "sign-off's macro libraries are missing in $run/power"
}
foreach library $libraries {
  read_liberty $library
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl
set totals {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set totals [lmap sum $totals part $power { expr {$sum + $part} }]
}
lassign $totals internal switching leakage total
set out [open $::env(POWER_OUT) w]
puts $out [format "power_mw\t%.3f\ninternal_mw\t%.3f\nswitching_mw\t%.3f\nleakage_mw\t%.3f" \
             [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
close $out
puts [format "fill_power: %.3f mW (internal %.3f, switching %.3f, leakage %.3f) on %s" [expr {$total * 1e3}] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $run]
