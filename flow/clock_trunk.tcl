set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Places a cell at the legal site nearest to x, y in microns, its centre on the point.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set left [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set bottom [expr {round($y * $dbu) - $row_height / 2}]
  set left [expr {[$core xMin] + $site_width * round(double($left - [$core xMin]) / $site_width)}]
  set bottom [expr {[$core yMin] + $row_height * round(double($bottom - [$core yMin]) / $row_height)}]
  set bottom [expr {min($bottom, [$core yMax] - $row_height)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "clock_trunk.tcl: instance $name exists"
  }
  place_at $inst $x $y
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock_trunk.tcl: net $name exists"
  }
  $net setSigType CLOCK
  return $net
}

# GEOMETRY
# The trunk comes down the centre gap to the die centre and runs east and west to two branch points, a quarter of
# the die from each end, which fall in the middle row's gaps between the engines' hunt macros. The two taps of a
# branch point stand side by side there, so every tap sits at the same trunk length from the root.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {[microns [$die dy]] / 2}]
set core_x0 [microns [$core xMin]]
set quarter [expr {[microns [$core dx]] / 4}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set tap_offset 6.0
set branch_x [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]]
set tap_x [list \
  [expr {[lindex $branch_x 0] - $tap_offset}] [expr {[lindex $branch_x 0] + $tap_offset}] \
  [expr {[lindex $branch_x 1] - $tap_offset}] [expr {[lindex $branch_x 1] + $tap_offset}]]

set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set pin_x [expr {([microns [$port_box xMin]] + [microns [$port_box xMax]]) / 2}]
if {abs($pin_x - $centre_x) > 20} {
  error "clock_trunk.tcl: core_clk is at x = $pin_x um, not at the middle of the north edge"
}

# SINKS BY QUARTER
set sinks {0 {} 1 {} 2 {} 3 {}}
foreach iterm [$clock_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set quarter_index [expr {max(0, min(3, int(($x - $core_x0) / $quarter)))}]
  dict lappend sinks $quarter_index $iterm
}

# ROOT AND TAPS
# The root is the port's own buffer, in the top row with its input under the pin, which reaches down to it at the
# trunk's width. Root and taps are kept out of repair, which would otherwise resize or remove them.
set root_y [expr {[microns [$core yMax]] - $row_height / 2}]
set root [new_buffer sg13g2_buf_16 core_clk_root $pin_x $root_y]
set input_box [[$root findITerm A] getBBox]
set input_x [expr {([microns [$input_box xMin]] + [microns [$input_box xMax]]) / 2}]
place_at $root [expr {2 * $pin_x - $input_x}] $root_y
set trunk [new_net core_clk_trunk]
[$root findITerm X] connect $trunk

set tap_nets {}
set taps {}
foreach engine {0 1 2 3} x $tap_x {
  set tap [new_buffer sg13g2_buf_16 core_clk_tap_$engine $x $centre_y]
  [$tap findITerm A] connect $trunk
  set tap_net [new_net core_clk_tap_${engine}_net]
  [$tap findITerm X] connect $tap_net
  foreach iterm [dict get $sinks $engine] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_nets $tap_net
  lappend taps $tap
  puts [format "clock_trunk: tap %d at %.1f %.1f um, %d sinks" $engine $x $centre_y [llength [dict get $sinks $engine]]]
}
[$root findITerm A] connect $clock_net

foreach inst [concat [list $root] $taps] {
  $inst setDoNotTouch 1
}

# Neighbours abutting a tap left the wide trunk no way onto its input pin but a narrow jog of up to 0.86 um, so
# placement keeps ten sites free on each side of the root and the taps.
set_placement_padding -instances [lmap inst [concat [list $root] $taps] { $inst getName }] -left 10 -right 10
foreach net [list $clock_net $trunk] {
  $net setDoNotTouch 1
}

# TRUNK RULE
# Double width and double spacing from the pin through the root to the taps.
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net core_clk
assign_ndr -ndr clock_trunk -net core_clk_trunk

# GATED TREES
# The trees behind the clock gates are built first. The trees below the taps then see their delay, so gated
# registers are balanced against free ones, which a single call with every net listed does not do. Their cells
# are held, because the second call otherwise cut 74 of them down to one buffer for 39 or 50 registers.
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
puts "clock_trunk: trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# TAP TREES
# The flow's own call builds the local trees below the taps and the plain ring_clk tree, and keeps the trunk.
set tree_nets [lmap net $tap_nets { $net getName }]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
