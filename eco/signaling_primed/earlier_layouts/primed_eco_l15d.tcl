# Metal-only fix of release 1.4: a signaling write is judged with primed as it stands before the byte, not after
# it. In each engine the stage F register f_sig_primed takes its D from the primed bit of the context that enters
# the byte (frame_ctx[1]) in place of the bit that the byte writes back (frame_next[1]). Both nets exist, but they
# are driven about 360 um from the register, and frame_ctx[1] comes from a sg13g2_nor2b_1, so the new connection
# goes through two spare inverters, one near the source and one near the register, each chosen so that every
# engine unit keeps its spare reach. No cell is added, removed, moved or resized, and only the nets whose pins
# change are routed. It runs through the flow's Makefile (target run, RUN_SCRIPT), so that the flow's settings
# apply. ECO_INPUT and ECO_OUTPUT name databases in the results folder. With ECO_PLAN_ONLY set to 1 the stage stops
# after the plan, before any routing.
source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [open $::env(REPORTS_DIR)/primed_eco_plan.txt w]

proc note {line} {
  puts "primed_eco: $line"
  puts $::plan $line
}

proc stop {message} {
  error "primed_eco.tcl: $message"
}

# CELL FUNCTIONS
# The stage checks the chosen net by evaluating its cone, so the output functions are read from the typical
# Liberty.
set functions [dict create]
set liberty [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set cell ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    dict set functions $cell $pin $function
  }
}
close $liberty

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(sdf|df|dl|sl|lgcp)} $master]}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc inputs {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result $iterm
    }
  }
  return $result
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stop "register $name is missing"
  }
  return $inst
}

proc q_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    stop "register $name drives no net"
  }
  return [$net getName]
}

# Value of a net for one assignment of the registers behind it
proc evaluate {net leaves} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set output [driver $net]
  if {$output eq "" || [is_register [$output getInst]]} {
    return ""
  }
  set inst [$output getInst]
  set master [[$inst getMaster] getName]
  set pin [[$output getMTerm] getName]
  if {![dict exists $::functions $master $pin]} {
    stop "no function for $master/$pin"
  }
  set values [dict create]
  foreach iterm [inputs $inst] {
    set value [evaluate [$iterm getNet] $leaves]
    if {$value eq ""} {
      return ""
    }
    dict set values [[$iterm getMTerm] getName] $value
  }
  set expression [string map {* && + ||} [dict get $::functions $master $pin]]
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]}]
  return [expr [subst $expression] ? 1 : 0]
}

# Pins are moved on nets and cells that the flow holds as well, which keep their hold.
proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  dict set ::touched [$net getName] $net
}

proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::touched [$net getName] $net
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  detach $iterm
  attach $iterm $net
  $inst setDoNotTouch $held
}

# SPARES
# Every spare inverter whose output is free can serve, each kept with its centre.
set pool {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_inv_2"} {
    continue
  }
  set output [output_iterm $inst]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    continue
  }
  lappend pool [concat [list $inst] [centre $inst]]
}
note "pool sg13g2_inv_2 [llength $pool] free"

# REACH
# After the fix, nine in ten registers of every engine unit must still see 96 free spare gates and 8 free spare flops
# within 150 um, as in the specification's Spare cells section. The counts are made as the project's spare check
# makes them: centres of the cells' boxes, every spare but the tie cells, a spare counted free while its output
# drives no input. A spare inverter is taken only where every unit keeps its share.
set reach [expr {150 * $dbu}]
set need_gates 96
set need_flops 8
set need_share 90.0
set registers {}
set register_bins [dict create]
set unit_total [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]
      || ![regexp {^u_engine[0-3]\.(u_hunt|u_ctx_pipe|u_sig|u_ctrl)\.} [$inst getName] unit]} {
    continue
  }
  set unit [string trimright $unit .]
  lassign [centre $inst] x y
  dict lappend register_bins [list [expr {$x / $reach}] [expr {$y / $reach}]] [llength $registers]
  lappend registers [list $unit $x $y]
  dict incr unit_total $unit
}
if {[dict size $unit_total] != 16} {
  stop "found registers of [dict size $unit_total] engine units, not 16"
}

# Indices of the registers within reach of a point
proc registers_near {x y} {
  set found {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$x / $::reach + $dx}] [expr {$y / $::reach + $dy}]]
      if {![dict exists $::register_bins $key]} {
        continue
      }
      foreach index [dict get $::register_bins $key] {
        lassign [lindex $::registers $index] unit rx ry
        if {hypot($rx - $x, $ry - $y) <= $::reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

set gates_near [lrepeat [llength $registers] 0]
set flops_near [lrepeat [llength $registers] 0]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] ne {}} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set counts [expr {[regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]] ? "flops_near" : "gates_near"}]
  foreach index [registers_near {*}[centre $inst]] {
    lset $counts $index [expr {[lindex [set $counts] $index] + 1}]
  }
}
# Each free spare inverter of the pool keeps the registers within its reach.
set pool [lmap gate $pool { concat $gate [list [registers_near {*}[lrange $gate 1 2]]] }]
set unit_served [dict map {unit total} $unit_total { expr 0 }]
foreach register $registers gates $gates_near flops $flops_near {
  if {$gates >= $need_gates && $flops >= $need_flops} {
    dict incr unit_served [lindex $register 0]
  }
}
dict for {unit served} $unit_served {
  note [format "reach before: %-20s %5.1f %% of %d registers" $unit \
    [expr {100.0 * $served / [dict get $unit_total $unit]}] [dict get $unit_total $unit]]
}

# The new nets keep double spacing, the rule of release 1.3's spaced victims: without it the long one in engine 1
# added enough coupling to xtalk_repeat_9 to take it 1 mV over its glitch bar.
set spacing_rule [$block findNonDefaultRule xtalk_spacing]
if {$spacing_rule eq "NULL"} {
  stop "the database has no rule xtalk_spacing"
}

# Registers that a set of spares would take out of reach, as a dictionary of units and counts. A register leaves
# its reach when it is served now and the spares within its reach bring its gates under the need.
proc reach_lost {indices} {
  set taken [dict create]
  foreach index $indices {
    foreach register [lindex $::pool $index 3] {
      dict incr taken $register
    }
  }
  set lost [dict create]
  dict for {register count} $taken {
    set gates [lindex $::gates_near $register]
    if {$gates >= $::need_gates && [lindex $::flops_near $register] >= $::need_flops
        && $gates - $count < $::need_gates} {
      dict incr lost [lindex $::registers $register 0]
    }
  }
  return $lost
}

proc keeps_reach {lost} {
  dict for {unit count} $lost {
    if {100.0 * ([dict get $::unit_served $unit] - $count) / [dict get $::unit_total $unit] < $::need_share} {
      return 0
    }
  }
  return 1
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chooses the two spare inverters of one engine: the pair that leaves every unit its reach and gives the least
# weighted Manhattan length from the source through both inverters to the register. The source's own wire counts
# four times, since a sg13g2_nor2b_1 drives it; the rest is driven by the inverters. The first is taken within
# 600 um of the source and the second within 600 um of the register, and pairs are tried from the shortest.
proc spare_pair {source target} {
  set limit [expr {600 * $::dbu}]
  set near_source {}
  set near_target {}
  set index 0
  foreach gate $::pool {
    if {[lindex $gate 0] eq "NULL"} {
      incr index
      continue
    }
    set point [lrange $gate 1 2]
    set lost [reach_lost [list $index]]
    if {[keeps_reach $lost]} {
      set ds [distance $point $source]
      set dt [distance $point $target]
      if {$ds <= $limit} {
        lappend near_source [list $ds $index]
      }
      if {$dt <= $limit} {
        lappend near_target [list $dt $index]
      }
    }
    incr index
  }
  set pairs {}
  foreach first $near_source {
    set i [lindex $first 1]
    set pi [lrange [lindex $::pool $i] 1 2]
    foreach second $near_target {
      set j [lindex $second 1]
      if {$i != $j} {
        set pj [lrange [lindex $::pool $j] 1 2]
        lappend pairs [list [expr {4 * [distance $source $pi] + [distance $pi $pj] + [distance $pj $target]}] $i $j]
      }
    }
  }
  set best ""
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost i j
    if {[keeps_reach [reach_lost [list $i $j]]]} {
      set best [list $i $j]
      break
    }
  }
  if {$best eq ""} {
    stop "no pair of free sg13g2_inv_2 leaves every unit its reach"
  }
  return $best
}

# Joins a chosen spare inverter's input to the net given and gives its output a new net; the spare leaves the pool.
proc take_spare {index input net_name point} {
  set gate [lindex $::pool $index]
  set inst [lindex $gate 0]
  foreach register [lindex $gate 3] {
    set gates [lindex $::gates_near $register]
    if {$gates == $::need_gates && [lindex $::flops_near $register] >= $::need_flops} {
      dict incr ::unit_served [lindex $::registers $register 0] -1
    }
    lset ::gates_near $register [expr {$gates - 1}]
  }
  lset ::pool $index [list NULL]
  $inst setDoNotTouch 0
  set pin [$inst findITerm A]
  if {[$pin getNet] ne "NULL"} {
    detach $pin
  }
  attach $pin $input
  set output [output_iterm $inst]
  if {[$output getNet] ne "NULL"} {
    detach $output
  }
  set net [odb::dbNet_create $::block $net_name]
  $output connect $net
  $net setNonDefaultRule $::spacing_rule
  $inst setDoNotTouch 1
  dict set ::touched $net_name $net
  note [format "  %-26s %s at (%.1f, %.1f), %.1f um from its target" $net_name [$inst getName] \
    [expr {[lindex $gate 1] / $::dbu}] [expr {[lindex $gate 2] / $::dbu}] \
    [expr {[distance [lrange $gate 1 2] $point] / $::dbu}]]
  return $net
}

# THE FIX IN EACH ENGINE
# frame_ctx[1] is the context pipeline's primed bit, zero at a hunt handover: the bit selected from the write-back
# registers, the older and oldest copies or the RAM, gated by the hunt's handover (r_item, r_owned and the slot's
# found bit). The net is searched for in the cone of the register's present D, among nets whose registers are
# exactly those, and taken only if it gives that function for every assignment of them.
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) eq "1"}]
if {!$plan_only} {
  global_route -start_incremental
}
set touched [dict create]
for {set engine 0} {$engine < 4} {incr engine} {
  set pipe u_engine$engine.u_ctx_pipe
  set hunt u_engine$engine.u_hunt
  set target [register "u_engine$engine.f_sig_primed\$_DFF_PN0_"]
  set d_pin [$target findITerm D]
  set present [$d_pin getNet]

  set sources [dict create]
  foreach {role name} [list \
      result $pipe.result_ctx\[1\]\$_DFF_PN0_ select_result $pipe.select_result\[0\]\$_DFF_PN0_ \
      older $pipe.older_ctx\[1\]\$_DFF_PN0_ select_older $pipe.select_older\[0\]\$_DFF_PN0_ \
      oldest $pipe.oldest_ctx\[1\]\$_DFF_PN0_ select_oldest $pipe.select_oldest\[0\]\$_DFF_PN0_ \
      ram u_engine$engine.u_ctx_ram_a.rd_data\[1\]\$_DFF_PN0_ select_ram $pipe.select_ram\[0\]\$_DFF_PN0_ \
      item $hunt.r_item\$_DFF_PN0_ owned $hunt.r_owned\$_DFF_PN0_ found $hunt.now\[13\]\$_DFF_PN0_] {
    dict set sources $role [q_net $name]
  }

  # Candidates: nets up to four gates behind the present D, nearest first
  set candidates {}
  set seen [dict create]
  set level [list $present]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $level {
      set output [driver $net]
      if {$output eq "" || [is_register [$output getInst]]} {
        continue
      }
      foreach iterm [inputs [$output getInst]] {
        set input [$iterm getNet]
        if {![dict exists $seen [$input getName]]} {
          dict set seen [$input getName] 1
          lappend candidates $input
          lappend next $input
        }
      }
    }
    set level $next
  }

  set chosen ""
  foreach net $candidates {
    set matches 1
    for {set case 0} {$case < 2048 && $matches} {incr case} {
      set leaves [dict create]
      set bit 0
      foreach {role leaf} $sources {
        dict set leaves $leaf [expr {($case >> $bit) & 1}]
        incr bit
      }
      set value [evaluate $net $leaves]
      if {$value eq ""} {
        set matches 0
        break
      }
      set v [dict map {role leaf} $sources { dict get $leaves $leaf }]
      set current [expr {([dict get $v select_result] && [dict get $v result]) ||
                         ([dict get $v select_older] && [dict get $v older]) ||
                         ([dict get $v select_oldest] && [dict get $v oldest]) ||
                         ([dict get $v select_ram] && [dict get $v ram])}]
      set handover [expr {[dict get $v item] && [dict get $v owned] && [dict get $v found]}]
      if {$value != ($current && !$handover)} {
        set matches 0
      }
    }
    if {$matches} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    stop "engine $engine: no net in the cone of [$present getName] gives frame_ctx\[1\]"
  }
  if {[llength [loads $present]] < 2} {
    stop "engine $engine: [$present getName] would be left without a load"
  }
  note [format "engine %d: %s/D from %s to %s through two spare inverters (%s driven by %s, %d loads before)" \
    $engine [$target getName] [$present getName] [$chosen getName] [$chosen getName] \
    [[[driver $chosen] getInst] getName] [llength [loads $chosen]]]
  set source [centre [[driver $chosen] getInst]]
  set sink [centre $target]
  lassign [spare_pair $source $sink] first second
  note [format "  source (%.1f, %.1f), register (%.1f, %.1f)" [expr {[lindex $source 0] / $dbu}] \
    [expr {[lindex $source 1] / $dbu}] [expr {[lindex $sink 0] / $dbu}] [expr {[lindex $sink 1] / $dbu}]]
  set inverted [take_spare $first $chosen eco_engine${engine}_primed_n $source]
  set primed [take_spare $second $inverted eco_engine${engine}_primed $sink]
  move_pin $d_pin $primed
}

# REACH AFTER THE FIX
dict for {unit served} $unit_served {
  set share [expr {100.0 * $served / [dict get $unit_total $unit]}]
  note [format "reach after:  %-20s %5.1f %% of %d registers" $unit $share [dict get $unit_total $unit]]
  if {$share < $need_share} {
    stop "$unit keeps [format %.1f $share] % of its registers within reach"
  }
}

# FANOUT
# Every net that gained a pin keeps to the library's fanout limit of eight.
dict for {name net} $touched {
  if {[llength [loads $net]] > 8} {
    stop "net $name drives [llength [loads $net]] pins"
  }
}
note "[dict size $touched] nets with changed pins"
set out [open $::env(REPORTS_DIR)/primed_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
close $plan
if {$plan_only} {
  exit
}

# ROUTING
# A net keeps its old wires unless they are destroyed. The database holds no metal fill, which is drawn after it.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Every other net is held as it stands: while the changed nets are routed it is marked special, and the router
# takes the wires of a special net as fixed. Each held net's wire is compared with its state before.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  set box [$wire getBBox]
  dict set held [$net getName] [list $net [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$wire length]]
}
puts "primed_eco: [dict size $held] nets held while [dict size $touched] are routed"

detailed_route -output_drc $::env(REPORTS_DIR)/primed_eco_drc.rpt -verbose 1

set changed {}
dict for {name entry} $held {
  lassign $entry net length x1 y1 x2 y2 entries
  $net clearSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend changed $name
    continue
  }
  set box [$wire getBBox]
  if {[list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire length]]
      ne [list $length $x1 $y1 $x2 $y2 $entries]} {
    lappend changed $name
  }
}
if {$changed ne {}} {
  stop "[llength $changed] held nets changed their wires: [lrange $changed 0 9]"
}
if {![design_is_routed]} {
  stop "nets are left unrouted"
}
if {[file exists $::env(REPORTS_DIR)/primed_eco_drc.rpt] && [file size $::env(REPORTS_DIR)/primed_eco_drc.rpt] > 0} {
  stop "the router left violations, see $::env(REPORTS_DIR)/primed_eco_drc.rpt"
}
dict for {name net} $touched {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set step [$decoder next]] != 12} {
    if {$step in {0 1 2 3 6 7} && [string match Top* [[$decoder getLayer] getName]]} {
      stop "$name was routed on the frozen top layers"
    }
  }
}
set violations [check_antennas]
if {$violations > 0} {
  stop "$violations antenna violations on the routed nets, and a diode would add a cell"
}

# TIMING OF THE MOVED PINS
# The wires are extracted at nominal RC and read at both corners, as in the layout's ECO rounds.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/primed_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set out [open $::env(REPORTS_DIR)/primed_eco_timing.txt w]
foreach corner {slow fast} {
  puts $out [format "%s setup WNS %.3f hold WNS %.3f" $corner [sta::worst_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
set negative {}
for {set engine 0} {$engine < 4} {incr engine} {
  set end [get_pins "u_engine$engine.f_sig_primed\$_DFF_PN0_/D"]
  foreach {corner delay} {slow max fast min slow min} {
    set path [lindex [find_timing_paths -to $end -corner $corner -path_delay $delay] 0]
    if {$path eq ""} {
      stop "no timing path to u_engine$engine.f_sig_primed"
    }
    set slack [sta::time_sta_ui [$path slack]]
    puts $out [format "u_engine%d.f_sig_primed/D %-4s %-5s slack %.3f ns from %s" $engine $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} {
      lappend negative "u_engine$engine $corner $delay $slack"
    }
  }
}
close $out
puts [exec cat $::env(REPORTS_DIR)/primed_eco_timing.txt]
if {$negative ne {}} {
  stop "the moved pins miss timing: [join $negative {, }]"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
