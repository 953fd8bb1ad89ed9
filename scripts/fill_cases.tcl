# Usage: openroad -exit scripts/fill_cases.tcl, with CASE_DEF, CASE_SPEF and optionally CASE_TILES set.
# One small case of the fill: extracted as sign-off extracts (define_process_corner, extract_parasitics with the
# kit's rules), with the fill model added when CASE_TILES is given, then read back by the timer, which reports the
# capacitance of each net.
source [file join [file dirname [info script]] fill_model.tcl]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_def $::env(CASE_DEF)
puts "fill_cases: [llength [[ord::get_db_block] getFills]] fill shapes in the database"
if {[info exists ::env(CASE_TILES)] && $::env(CASE_TILES) ne ""} {
  add_fill_model $::env(CASE_TILES)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(CASE_SPEF)
read_spef $::env(CASE_SPEF)
foreach net {a b c d e} {
  set total [expr {[[get_nets $net] capacitance [sta::cmd_scene] max] * 1e15}]
  puts [format "fill_cases: timer net %s %.3f fF" $net $total]
}
