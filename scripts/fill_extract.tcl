# Usage: openroad -exit scripts/fill_extract.tcl, with SIGNOFF_RUN (sign-off's run folder of the filled layout),
# FILL_TILES (the fill stage's tile list) and FILL_RUN (the folder to write) set.
# The project's fill-aware extraction (specification, Fill in timing): sign-off's database with every metal fill
# tile added as a grounded shape, extracted with sign-off's command, rules and cut resistances, and written for each
# corner with the capacitance scale of sign-off's own file for that corner. FILL_RUN then stands in for the sign-off
# run folder in the project's own timing, crosstalk and view checks: layout/final.odb is the database with the fill
# model, and parasitics/ holds the fill-aware files.
source [file join [file dirname [info script]] fill_model.tcl]

proc fail {message} {
  puts "FAIL fill_extraction - - could not run: $message"
  exit 2
}

foreach name {SIGNOFF_RUN FILL_TILES FILL_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(SIGNOFF_RUN)
set out $::env(FILL_RUN)
set database $run/layout/final.odb
set session $run/parasitics/slow_1p08V_125C.tcl
set corners {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C}
foreach path [concat [list $database $session $::env(FILL_TILES)] [lmap c $corners { string cat $run/parasitics/$c.spef }]] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# SIGN-OFF'S SESSION
set text [read [set channel [open $session]]]
close $channel
if {![regexp {set ::so::cuts \[list ([^\]]*)\]} $text -> cuts] || [llength $cuts] % 2 != 0} {
  fail "no cut resistances in $session"
}
if {![regexp {set ::so::rules "([^"]+)"} $text -> rules]} {
  fail "no extraction rules in $session"
}
if {![regexp {extract_parasitics -ext_model_file \$::so::rules\s*\n} $text]} {
  fail "sign-off's extraction in $session is not the plain extract_parasitics that this script repeats"
}

proc c_unit {spef} {
  set channel [open $spef]
  set found ""
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "*C_UNIT"} {
      set found $line
      break
    }
  }
  close $channel
  if {$found eq ""} {
    fail "$spef has no *C_UNIT line"
  }
  return $found
}

# FILL MODEL
read_db $database
foreach {layer ohms} $cuts {
  set found [[ord::get_db_tech] findLayer $layer]
  if {$found eq "NULL"} {
    fail "no cut layer $layer in $database"
  }
  $found setResistance $ohms
}
if {[catch { add_fill_model $::env(FILL_TILES) } message]} {
  fail $message
}
file mkdir $out/layout $out/parasitics
write_db $out/layout/final.odb
file copy -force $session $out/parasitics/slow_1p08V_125C.tcl

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/parasitics/nominal.spef
set nominal [c_unit $out/parasitics/nominal.spef]
if {$nominal ne "*C_UNIT 1 PF"} {
  fail "the extraction wrote '$nominal', expected *C_UNIT 1 PF"
}
foreach corner $corners {
  set unit [c_unit $run/parasitics/$corner.spef]
  set in [open $out/parasitics/nominal.spef]
  set to [open $out/parasitics/$corner.spef.part w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && $line eq $nominal} {
      set line $unit
      set done 1
    }
    puts $to $line
  }
  close $in
  close $to
  file rename -force $out/parasitics/$corner.spef.part $out/parasitics/$corner.spef
  puts "fill_extraction: $corner with $unit"
}
set mark [open $out/fill_model.txt w]
puts $mark "fill model of $::env(FILL_TILES) on $database, sign-off rules $rules"
close $mark
puts "fill_extraction: wrote $out"
