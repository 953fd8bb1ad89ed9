# Metal-only fix of release 1.2's crosstalk misses: the delay bound's setup miss into engine 1's signaling bits,
# its hold misses at three macro data and address pins, and the nets that fail the glitch check. The routed
# database keeps every cell where it is. Repeaters and hold delays are spare gates, and victims are routed again
# with double spacing or get a stronger driver of spare gates. It runs through the flow's Makefile (target run,
# RUN_SCRIPT), so that the flow's settings apply. ECO_INPUT and ECO_OUTPUT name databases in the results folder,
# XTALK_SPACED_NETS names the list of failing nets of release 1.2's layout and XTALK_REPEATED_NETS the data nets
# that still failed on this ECO's first layout. With ECO_PLAN_ONLY set to 1 the stage stops after the plan, before
# any routing.
source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [open $::env(REPORTS_DIR)/xtalk_eco_plan.txt w]

proc note {line} {
  puts "xtalk_eco: $line"
  puts $::plan $line
}

proc stop {message} {
  error "xtalk_eco.tcl: $message"
}

# Names from timing reports carry no escapes, while the database may keep them on buses.
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  stop "instance $name is missing"
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  stop "net $name is missing"
}

proc find_pin {name} {
  set slash [string last / $name]
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    stop "pin $name is missing"
  }
  return $iterm
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(sdf|df|dl|sl|lgcp)} [master_of $inst]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_iterm {net} {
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre [$iterm getInst]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# SPARES
# Every spare gate whose output is free can serve. The pool is kept by master, with each gate's centre.
set pool [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [is_register $inst]} {
    continue
  }
  set output [output_iterm $inst]
  if {$output eq "" || [string match sg13g2_tie* [master_of $inst]]} {
    continue
  }
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    continue
  }
  dict lappend pool [master_of $inst] [list $inst {*}[centre $inst]]
}
foreach master {sg13g2_inv_2 sg13g2_mux2_1} {
  note [format "pool %-16s %4d free" $master [llength [dict get $pool $master]]]
}

# Pins are moved on nets that the flow holds as well, which keep their hold.
set touched [dict create]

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

# REACH
# Nine in ten registers of every engine unit must still see 96 free spare gates within 150 um after the fix, as
# the specification's Spare cells section asks. Each register's count is kept here, binned by the reach.
set reach [expr {150 * $dbu}]
set reach_gates 96
set register_bins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfrbp} [master_of $inst]]
      || ![regexp {^u_engine[0-3]\.(u_hunt|u_ctx_pipe|u_sig|u_ctrl)\.} [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  dict lappend register_bins [list [expr {$x / $reach}] [expr {$y / $reach}]] [list [$inst getName] $x $y]
}

proc registers_near {x y} {
  set found {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {int($x / $::reach) + $dx}] [expr {int($y / $::reach) + $dy}]]
      if {![dict exists $::register_bins $key]} {
        continue
      }
      foreach register [dict get $::register_bins $key] {
        lassign $register name rx ry
        if {hypot($rx - $x, $ry - $y) <= $::reach} {
          lappend found $name
        }
      }
    }
  }
  return $found
}

set gates_near [dict create]
dict for {master gates} $pool {
  foreach gate $gates {
    foreach name [registers_near [lindex $gate 1] [lindex $gate 2]] {
      dict incr gates_near $name
    }
  }
}

# Takes a free spare of the master near the point, joins its inputs to the nets given by pin, and gives its output
# a new net. Returns the new net. A repeater is only worth its place near the point, so of the spares within 20 um
# of the nearest, the one that leaves the fewest registers short of their reach is taken, and of those the nearest.
set used {}

proc spare_gate {master point pins net_name} {
  set ranked {}
  set index 0
  foreach gate [dict get $::pool $master] {
    lappend ranked [list [distance $point [lrange $gate 1 2]] $index]
    incr index
  }
  if {$ranked eq {}} {
    stop "no free $master is left"
  }
  set ranked [lsort -real -index 0 $ranked]
  set window [expr {[lindex $ranked 0 0] + 20 * $::dbu}]
  set best -1
  set best_cost inf
  foreach candidate $ranked {
    lassign $candidate gate_distance index
    if {$gate_distance > $window} {
      break
    }
    set gate [lindex [dict get $::pool $master] $index]
    set cost 0
    foreach name [registers_near [lindex $gate 1] [lindex $gate 2]] {
      if {[dict get $::gates_near $name] == $::reach_gates} {
        incr cost
      }
    }
    if {$cost < $best_cost} {
      set best $index
      set best_cost $cost
      set best_distance $gate_distance
    }
  }
  set gate [lindex [dict get $::pool $master] $best]
  foreach name [registers_near [lindex $gate 1] [lindex $gate 2]] {
    dict incr ::gates_near $name -1
  }
  set inst [lindex $gate 0]
  dict set ::pool $master [lreplace [dict get $::pool $master] $best $best]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      detach $iterm
    }
    attach $iterm $net
  }
  set output [output_iterm $inst]
  if {[$output getNet] ne "NULL"} {
    detach $output
  }
  set net [odb::dbNet_create $::block $net_name]
  $output connect $net
  $inst setDoNotTouch 1
  dict set ::touched $net_name $net
  lappend ::used [list $inst $net_name [expr {$best_distance / double($::dbu)}]]
  note [format "  %-34s %-14s %-26s %6.1f um from its point" $net_name $master [$inst getName] \
    [expr {$best_distance / double($::dbu)}]]
  return $net
}

# Nets whose new wires get double spacing, by name, with the reason
set spaced [dict create]

proc space {net reason} {
  if {![dict exists $::spaced [$net getName]]} {
    dict set ::spaced [$net getName] [list $net $reason]
  }
}

# THE FIX STARTS
# The router tracks every change from here on.
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) eq "1"}]
if {!$plan_only} {
  global_route -start_incremental
}

# CROSSINGS OF THE HUNT MACRO ROW
# Engine 1's signaling bit 7 is set by an o21ai_1 placed south of the hunt macro, whose B1 comes from a nand2_1
# north of it and whose output goes back north to the register. Each weak gate drives a wire round the macro's
# end, and the two wires run side by side switching against each other. Each gets an inverter pair of spare
# sg13g2_inv_2, one at each end of the row gap, so that the crossing itself is driven by an inverter.
set register [find_inst u_engine1.f_sig_bits\[7\]\$_DFF_PN0_]
set register_pin [$register findITerm D]
set sig_net [$register_pin getNet]
set gate [[driver_iterm $sig_net] getInst]
if {[master_of $gate] ne "sg13g2_o21ai_1"} {
  stop "[$register getName]/D is driven by [master_of $gate], expected sg13g2_o21ai_1"
}
set gate_pin [$gate findITerm B1]
set crc_net [$gate_pin getNet]
set first [[driver_iterm $crc_net] getInst]
if {[master_of $first] ne "sg13g2_nand2_1"} {
  stop "[$gate getName]/B1 is driven by [master_of $first], expected sg13g2_nand2_1"
}
note "crossings of engine 1: [$first getName] -> [$gate getName] -> [$register getName]"

proc crossing {net load name} {
  set source [[driver_iterm $net] getInst]
  if {[llength [loads $net]] != 1} {
    stop "[$net getName] has [llength [loads $net]] loads, expected [pin_name $load] alone"
  }
  set from [centre $source]
  set to [pin_centre $load]
  set macros {}
  foreach inst [$::block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > min([lindex $from 1], [lindex $to 1]) && [$box yMax] < max([lindex $from 1], [lindex $to 1])
        && [$box xMin] < max([lindex $from 0], [lindex $to 0]) && [$box xMax] > min([lindex $from 0], [lindex $to 0])} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 1} {
    stop "[$net getName] crosses [llength $macros] macros, expected one"
  }
  set box [[lindex $macros 0] getBBox]
  set halo [expr {$::env(MACRO_HALO) * $::dbu}]
  set west [expr {[$box xMin] - $halo / 2}]
  set east [expr {[$box xMax] + $halo / 2}]
  set x [expr {abs([lindex $from 0] - $west) + abs([lindex $to 0] - $west)
               <= abs([lindex $from 0] - $east) + abs([lindex $to 0] - $east) ? $west : $east}]
  if {[lindex $from 1] < [lindex $to 1]} {
    set near_source [list $x [$box yMin]]
    set near_load [list $x [$box yMax]]
  } else {
    set near_source [list $x [$box yMax]]
    set near_load [list $x [$box yMin]]
  }
  note "  [$net getName]: [master_of $source] drives [pin_name $load] across [[lindex $macros 0] getName]\
        [um [distance $from $to]] um away, round its [expr {$x == $west ? "west" : "east"}] end"
  set inverted [spare_gate sg13g2_inv_2 $near_source [list A $net] ${name}_n]
  set repeated [spare_gate sg13g2_inv_2 $near_load [list A $inverted] $name]
  move_pin $load $repeated
  foreach wire [list $net $inverted $repeated] {
    space $wire "crossing of engine 1 into [pin_name $load]"
  }
}

crossing $crc_net $gate_pin xtalk_engine1_crc_bit7
crossing $sig_net $register_pin xtalk_engine1_sig_bit7

# HOLD DELAYS AT MACRO PINS
# The data of these pins arrive through a hold cell beside the pin and clear hold by less than the coupling of the
# two clock branches moves the capture edge. A spare sg13g2_mux2_1 whose select and second input stay on their
# tie-low nets passes A0 to X and adds its delay in front of the pin.
note "hold delays"
foreach pin_path {u_engine1.u_hunt_ram.u_macro/A_DIN[17] u_engine1.u_hunt_ram.u_macro/A_DIN[21]
                  u_engine0.u_ctx_ram_b.u_macro/A_ADDR[0]} {
  set pin [find_pin $pin_path]
  set net [$pin getNet]
  if {[llength [loads $net]] != 1} {
    stop "$pin_path shares its net with [expr {[llength [loads $net]] - 1}] other pins"
  }
  set source [[driver_iterm $net] getInst]
  regexp {/(\w+)\[(\d+)\]$} $pin_path -> bus bit
  regexp {^u_(engine\d)\.u_(\w+)\.} $pin_path -> engine wrapper
  set delayed [spare_gate sg13g2_mux2_1 [centre $source] [list A0 $net] \
    xtalk_${engine}_${wrapper}_[string tolower $bus]$bit]
  set mux [[driver_iterm $delayed] getInst]
  foreach tied {S A1} {
    set tie [[driver_iterm [[$mux findITerm $tied] getNet]] getInst]
    if {[master_of $tie] ne "sg13g2_tielo"} {
      stop "[$mux getName]/$tied is driven by [master_of $tie], expected sg13g2_tielo"
    }
  }
  move_pin $pin $delayed
  note "  $pin_path after [$source getName] ([master_of $source])"
  space $net "hold delay into $pin_path"
  space $delayed "hold delay into $pin_path"
}

# WEAK LONG NETS OF THE BOUND'S WIDE RUN
# Most endpoints that the bound misses at factors 3 and 0 pass through one chain of engine 0's hunt, whose weak
# drivers reach 100 to 260 um. The spares near that chain are those that keep the context pipeline's registers
# within reach, so the chain is spaced and gets no repeater. The last net is the inverter that feeds the
# crossings above, whose six loads north of the macro leave no place for a pair.
note "weak long nets"
foreach {pin_path master} {
  u_engine0.u_ctx_pipe._0732_/Y sg13g2_nor2b_1
  u_engine0.u_hunt._3353_/Y     sg13g2_a21oi_1
  u_engine0.u_hunt._3361_/Y     sg13g2_nand4_1
  u_engine0.u_hunt._3362_/Y     sg13g2_nand2_2
  u_engine0._0843_/Y            sg13g2_nand2_1
  rebuffer8914/Y                sg13g2_inv_2
  rebuffer9374/Y                sg13g2_inv_1
  rebuffer12578/Y               sg13g2_inv_1
} {
  set pin [find_pin $pin_path]
  if {[master_of [$pin getInst]] ne $master} {
    stop "$pin_path is a [master_of [$pin getInst]], expected $master"
  }
  set net [$pin getNet]
  set from [centre [$pin getInst]]
  set span 0
  foreach load [loads $net] {
    set span [expr {max($span, [distance $from [pin_centre $load]])}]
  }
  if {$span < 100 * $dbu} {
    stop "[$net getName] reaches [um $span] um from $pin_path, expected a long net"
  }
  note "  [$net getName] from $pin_path ($master), [llength [loads $net]] loads up to [um $span] um away"
  space $net "weak long net of the wide run"
}

# NETS THAT FAIL THE GLITCH CHECK
# A tie net that reaches its receiver through a long wire is given a nearer tie of its kind with room under the
# fanout limit. Every other held or crossing net is routed again with double spacing, and so are the data nets
# with the highest peak against their bar. Each spaced net made the router move about four neighbours in the
# first routed run, so the bound on rerouted nets leaves room for the worst 70 data nets alone.
note "nets that fail the glitch check"
set data_nets_spaced 70
set ties_by_master [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [master_of $inst]] && ![string match spare_* [$inst getName]]} {
    dict lappend ties_by_master [master_of $inst] $inst
  }
}
set held {}
set data {}
set list_file [open $::env(XTALK_SPACED_NETS)]
while {[gets $list_file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name class peak bar
  if {$class ni {A B C D E} || ![string is double -strict $peak] || ![string is double -strict $bar] || $bar <= 0} {
    stop "unparsed line in $::env(XTALK_SPACED_NETS): $line"
  }
  if {$class eq "D"} {
    lappend data [list $name $class [expr {$peak / $bar}]]
  } else {
    lappend held [list $name $class [expr {$peak / $bar}]]
  }
}
close $list_file
set listed [expr {[llength $held] + [llength $data]}]
if {$listed == 0} {
  stop "$::env(XTALK_SPACED_NETS) lists no net"
}
set chosen [concat $held [lrange [lsort -real -decreasing -index 2 $data] 0 [expr {$data_nets_spaced - 1}]]]
foreach item $chosen {
  lassign $item name class ratio
  set net [find_net $name]
  set source [[driver_iterm $net] getInst]
  if {![string match sg13g2_tie* [master_of $source]]} {
    space $net "glitch check, class $class, [format %.2f $ratio] of its bar"
    continue
  }
  foreach load [loads $net] {
    if {[distance [centre $source] [pin_centre $load]] < 100 * $dbu} {
      continue
    }
    set best ""
    set best_distance inf
    foreach tie [dict get $ties_by_master [master_of $source]] {
      set output [output_iterm $tie]
      if {$tie eq $source || [$output getNet] eq "NULL" || [llength [loads [$output getNet]]] >= 8} {
        continue
      }
      set tie_distance [distance [centre $tie] [pin_centre $load]]
      if {$tie_distance < $best_distance} {
        set best $tie
        set best_distance $tie_distance
      }
    }
    if {$best eq "" || $best_distance > 150 * $dbu} {
      stop "no [master_of $source] with room lies within 150 um of [pin_name $load]"
    }
    note "  [pin_name $load] from [$source getName], [um [distance [centre $source] [pin_centre $load]]] um away,\
          to [$best getName], [um $best_distance] um away"
    move_pin $load [[output_iterm $best] getNet]
    space [[output_iterm $best] getNet] "tie of [pin_name $load], glitch check, class $class"
  }
}
note "  [llength $held] held and crossing nets and [expr {min($data_nets_spaced, [llength $data])}] of [llength $data]\
      data nets taken"

# NETS THAT STILL FAIL WITH SPACING
# The data nets that the glitch check failed at circuit level on the first layout of this ECO, after spacing, are
# long nets held by a weak gate, most with their worst aggressor already one track away. Spacing gains little more
# there, since the noise extraction bounds the coupling of wider gaps from above. Each gets a stronger driver: a pair
# of spare sg13g2_inv_2 at the free spares nearest its driver, which then drives only the pair and its near loads,
# while the pair drives the far ones. XTALK_REPEATED_NETS names the list. A net without far loads stops the stage.
note "nets repeated near their driver"
set near_loads [expr {50 * $dbu}]
set repeated_nets {}
set list_file [open $::env(XTALK_REPEATED_NETS)]
set index 0
while {[gets $list_file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name class peak bar
  if {$class ne "D" || ![string is double -strict $peak] || ![string is double -strict $bar] || $bar <= 0} {
    stop "unparsed line in $::env(XTALK_REPEATED_NETS): $line"
  }
  set net [find_net $name]
  set driver [driver_iterm $net]
  if {$driver eq "" || [string match spare_* [[$driver getInst] getName]]} {
    stop "$name has no driver that a pair could take over"
  }
  set from [centre [$driver getInst]]
  set far {}
  foreach load [loads $net] {
    if {[distance $from [pin_centre $load]] > $near_loads} {
      lappend far $load
    }
  }
  if {$far eq {}} {
    stop "$name has no load beyond [um $near_loads] um of its driver"
  }
  incr index
  note "  $name from [pin_name $driver] ([master_of [$driver getInst]]), [format %.3f $peak] V against\
        [format %.3f $bar] V, [llength $far] of [llength [loads $net]] loads beyond [um $near_loads] um"
  set inverted [spare_gate sg13g2_inv_2 $from [list A $net] xtalk_repeat_${index}_n]
  set first [[driver_iterm $inverted] getInst]
  set repeated [spare_gate sg13g2_inv_2 [centre $first] [list A $inverted] xtalk_repeat_${index}]
  foreach load $far {
    move_pin $load $repeated
  }
  lappend repeated_nets [list $name [pin_name [driver_iterm $repeated]]]
}
close $list_file
if {$repeated_nets eq {}} {
  stop "$::env(XTALK_REPEATED_NETS) lists no net"
}

# SPACING RULE
# Double spacing on every layer, as the reset and scan enable trees have. A net that has a rule already keeps it.
# The top layers carry the supply grid and are frozen, so a net with wire there keeps its route and is listed.
proc on_top_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != 12} {
    if {$step in {0 1 2 3 6 7} && [string match Top* [[$decoder getLayer] getName]]} {
      return 1
    }
  }
  return 0
}

set rule [$block findNonDefaultRule xtalk_spacing]
if {$rule eq "NULL"} {
  create_ndr -name xtalk_spacing -spacing *2
  set rule [$block findNonDefaultRule xtalk_spacing]
}
set kept 0
set left {}
dict for {name item} $spaced {
  lassign $item net reason
  if {[$net getSigType] in {POWER GROUND}} {
    stop "$name is a [$net getSigType] net"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr kept
    continue
  }
  if {![dict exists $touched $name] && [on_top_layers $net]} {
    lappend left $name
    continue
  }
  $net setNonDefaultRule $rule
  dict set touched $name $net
}
note "[expr {[dict size $spaced] - [llength $left]}] nets spaced, $kept of them by a rule of their own, $listed nets\
      listed by the glitch check"
foreach name $left {
  note "  $name keeps its route, which reaches the frozen top layers"
}

# FANOUT
# Every net that gained pins keeps to the library's fanout limit of eight.
dict for {name net} $touched {
  if {[llength [loads $net]] > 8} {
    stop "net $name drives [llength [loads $net]] pins"
  }
}

# PLAN
note "[llength $used] spare gates, [dict size $touched] nets with changed pins or a new rule"
set out [open $::env(REPORTS_DIR)/xtalk_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set out [open $::env(REPORTS_DIR)/xtalk_eco_gates.txt w]
foreach gate $used {
  lassign $gate inst net gate_distance
  set box [$inst getBBox]
  puts $out [format "%s %s %s %.2f %.2f" [$inst getName] [master_of $inst] $net \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $out
close $plan
if {$plan_only} {
  exit
}

# ROUTING
# A net keeps its old wires unless they are destroyed, and a spaced net must leave its old tracks.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/xtalk_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  stop "nets are left unrouted"
}
if {[file size $::env(REPORTS_DIR)/xtalk_eco_drc.rpt] > 0} {
  stop "the router left violations, see $::env(REPORTS_DIR)/xtalk_eco_drc.rpt"
}
dict for {name net} $touched {
  if {[on_top_layers $net]} {
    stop "$name was routed on the frozen top layers"
  }
}
set violations [check_antennas]
if {$violations > 0} {
  stop "$violations antenna violations on the routed nets, and a diode would add a cell"
}

# TIMING OF THE FIXED ENDS
# The wires are extracted at nominal RC and read at both corners, as in the layout's ECO rounds.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/xtalk_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set out [open $::env(REPORTS_DIR)/xtalk_eco_timing.txt w]
foreach corner {slow fast} {
  puts $out [format "%s setup WNS %.3f hold WNS %.3f" $corner [sta::worst_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
set negative {}
foreach {end corner delay} {
  u_engine1.f_sig_bits[7]$_DFF_PN0_/D     slow max
  u_engine1.u_hunt_ram.u_macro/A_DIN[17]  fast min
  u_engine1.u_hunt_ram.u_macro/A_DIN[21]  fast min
  u_engine0.u_ctx_ram_b.u_macro/A_ADDR[0] fast min
  u_engine1.u_hunt_ram.u_macro/A_DIN[17]  slow max
  u_engine1.u_hunt_ram.u_macro/A_DIN[21]  slow max
  u_engine0.u_ctx_ram_b.u_macro/A_ADDR[0] slow max
} {
  set path [lindex [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $end]] -corner $corner \
                      -path_delay $delay] 0]
  set slack [sta::time_sta_ui [$path slack]]
  puts $out [format "%-40s %-4s %-5s slack %.3f ns from %s" $end $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    $slack [get_full_name [get_property $path startpoint]]]
  if {$slack < 0} {
    lappend negative "$end $corner $slack"
  }
}
foreach item $repeated_nets {
  lassign $item name output
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -through [get_pins $output] -corner $corner -path_delay $delay] 0]
    if {$path eq ""} {
      stop "no timing path through $output"
    }
    set slack [sta::time_sta_ui [$path slack]]
    puts $out [format "%-40s %-4s %-5s slack %.3f ns through the pair that repeats %s" $output $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack $name]
    if {$slack < 0} {
      lappend negative "$output $corner $slack"
    }
  }
}
close $out
puts [exec cat $::env(REPORTS_DIR)/xtalk_eco_timing.txt]
if {$negative ne {}} {
  stop "the fixed ends miss timing: [join $negative {, }]"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
