# Usage: openroad -exit scripts/noise_extract.tcl, with SIGNOFF_RUN set to sign-off's run folder of the layout (or
# NOISE_DEF to a small test layout), NOISE_RULES to the rules that noise_rules.py wrote and NOISE_SPEF to the output.
# The extraction repeats sign-off's own (its database, its cut resistances and the same command), so that both
# give the same nodes and resistances and differ only in coupling.
proc fail {message} {
  puts "FAIL noise_extraction - - could not run: $message"
  exit 2
}

foreach name {NOISE_RULES NOISE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(NOISE_RULES)]} {
  fail "missing $::env(NOISE_RULES)"
}

# A small test layout of its own, with no vias, or else sign-off's database of the layout
if {[info exists ::env(NOISE_DEF)] && $::env(NOISE_DEF) ne ""} {
  if {![file exists $::env(NOISE_DEF)]} {
    fail "missing $::env(NOISE_DEF)"
  }
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_def $::env(NOISE_DEF)
  set cuts {}
} else {
  if {![info exists ::env(SIGNOFF_RUN)] || $::env(SIGNOFF_RUN) eq ""} {
    fail "SIGNOFF_RUN is not set"
  }
  set database $::env(SIGNOFF_RUN)/layout/final.odb
  set session $::env(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.tcl
  foreach path [list $database $session] {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }

  # SIGN-OFF'S CUT RESISTANCES
  set text [read [set channel [open $session]]]
  close $channel
  if {![regexp {set ::so::cuts \[list ([^\]]*)\]} $text -> cuts] || [llength $cuts] % 2 != 0} {
    fail "no cut resistances in $session"
  }
  if {![regexp {extract_parasitics -ext_model_file \$::so::rules\s*\n} $text]} {
    fail "sign-off's extraction in $session is not the plain extract_parasitics that this script repeats"
  }

  read_db $database
  foreach {layer ohms} $cuts {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
      fail "no cut layer $layer in $database"
    }
    $found setResistance $ohms
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(NOISE_RULES)
write_spef $::env(NOISE_SPEF)
puts "noise_extraction: wrote $::env(NOISE_SPEF) with cut resistances $cuts"
