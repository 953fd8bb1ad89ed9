# Usage: openroad -exit scripts/port_slacks.tcl, with PORT_SESSION (flat or top), TIMING_MODE, TIMING_CORNER (as in a
# Liberty name, slow_1p08V_125C), SLACK_FILE, and for flat LAYOUT_DB, SPEF and PROJECT_SDC, for top VIEW_LIBERTY,
# VIEW_LEF, TOP_VERILOG and TOP_SDC. Writes the worst setup and hold slack of every port bit for each pair of launch
# and capture clocks, either of the flat layout timed as sign-off times it or of a top that holds the block as one
# instance of its Liberty view.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
set session $::env(PORT_SESSION)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)

switch $corner {
  slow_1p08V_125C { set sram_corner slow_1p08V_125C; set role slow }
  fast_1p32V_m40C { set sram_corner fast_1p32V_m55C; set role fast }
  typ_1p20V_25C { set sram_corner typ_1p20V_25C; set role typical }
  default { error "port_slacks.tcl: unknown corner $corner" }
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# SPEF names keep the hierarchy in dots, so the file's own divider is set while it is read.
proc read_parasitics {spef} {
  set stream [open $spef]
  set divider ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line - divider]} {
      break
    }
  }
  close $stream
  if {$divider eq ""} {
    error "port_slacks.tcl: no *DIVIDER in $spef"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# FLAT LAYOUT
# Libraries, layout, parasitics and the project's constraints as sign-off reads them. The parasitics are read again
# after the constraints, because the port loads that they set reach a net's reduced model only then.
if {$session eq "flat"} {
  suppress_message STA 1212
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
  }
  read_db $::env(LAYOUT_DB)
  read_parasitics $::env(SPEF)

  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_ROLE $role
  set ::clock_tree_built 1
  source $::env(PROJECT_SDC)
  read_parasitics $::env(SPEF)

# ONE-INSTANCE TOP
# The kit's cell library is read for the driving cell that the constraints name, and the view's LEF for linking.
} elseif {$session eq "top"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $::env(VIEW_LEF)
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(TOP_VERILOG)
  link_design mrigal_frm_top
  read_sdc $::env(TOP_SDC)
} else {
  error "port_slacks.tcl: unknown session $session, expected flat or top"
}

set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set out [open $::env(SLACK_FILE) w]
puts $out "session\t$session\t$mode\t$corner"

# BUDGET REFERENCES
# Each clock's budgets count from one register's clock arrival, early for -min and late for -max.
if {$session eq "flat"} {
  set constraints [file rootname $::env(SLACK_FILE)].sdc
  write_sdc -no_timestamp -digits 6 $constraints
  set stream [open $constraints]
  set text [read $stream]
  close $stream
  set references [dict create]
  foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "port_slacks.tcl: $clock counts its budgets from [dict size $pins] reference pins"
    }
    set pin [lindex [dict keys $pins] 0]
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text - early late]} {
      error "port_slacks.tcl: no rising arrival of $clock at $pin in: $text"
    }
    puts $out "reference\t$clock\t$pin\t$early\t$late"
  }
}

# One end comes back for each path group that the paths fall into, and the worst one is kept.
proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    if {$worst eq {} || [$end slack] < [[lindex $worst 0] slack]} {
      set worst [list $end]
    }
  }
  return $worst
}

# PORT SLACKS
# The worst path of each port bit, side and clock pair, marked where a set_max_delay bounds it. Clock sources carry
# no data and are left out.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set count 0
foreach port [lsort -dictionary -unique [lmap port [get_ports *] { get_full_name $port }]] {
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output} || $port in $sources} {
    continue
  }
  incr count
  puts $out "port\t$port\t$direction"
  foreach clock $clocks {
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1]
      }
      foreach end [worst_end $ends] {
        set launch [get_property $end startpoint_clock]
        set launch [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}]
        set capture [$end target_clk]
        set capture [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
        set inside [get_full_name [expr {$direction eq "input" ? [$end pin] : [get_property $end startpoint]}]]
        set bound [expr {[$end is_path_delay] ? "bound" : "clocked"}]
        puts $out [join [list slack $port $side $launch $capture [ns [$end slack]] [$end check_role] $bound $inside] \t]
      }
    }
  }
}

# SCAN ENABLE
# Every view holds scan_en still, so its change between shift and capture is timed here, from a core_clk edge at the
# block's pin. The tester drives both clocks from that edge.
if {$session eq "flat" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  foreach capture $clocks {
    foreach side {max min} {
      set ends [find_timing_paths -from [get_ports scan_en] -to [get_clocks $capture] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
      foreach end [worst_end $ends] {
        puts $out [join [list scan_en $side core_clk $capture [ns [$end slack]] [get_full_name [$end pin]]] \t]
      }
    }
  }
}

puts $out "end\t$count"
close $out
puts "port_slacks: $session $mode $corner, $count ports"
