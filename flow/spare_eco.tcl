# Metal-only fix of release 1.1: a GROUP_WRITE that leaves its group's type as it is frees no hunt slot. The
# routed database keeps every cell where it is. The fix is made of spare gates, and only the nets whose pins change
# are routed again. It runs through the flow's Makefile (target run, RUN_SCRIPT), so that the flow's settings apply.
# ECO_INPUT and ECO_OUTPUT name databases in the results folder. With ECO_PLAN_ONLY set to 1 the stage stops
# after the plan, before any routing.
source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan_file $::env(REPORTS_DIR)/spare_eco_plan.txt
set plan [open $plan_file w]

proc note {line} {
  puts "spare_eco: $line"
  puts $::plan $line
}

# CELL FUNCTIONS
# The plan evaluates small cones of the netlist, so the output functions are read from the typical Liberty.
set functions [dict create]
set liberty [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set cell ""
set pin ""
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

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

proc q_net {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_eco.tcl: register $name is missing"
  }
  return [[$inst findITerm Q] getNet]
}

# Value of a net for the given values of its leaf nets (a dict of net name to 0 or 1), through gates only.
proc evaluate {net leaves {memo_name ""}} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set inst [driver $net]
  if {$inst eq "" || [is_register $inst]} {
    error "spare_eco.tcl: net $name is no gate output within the cone"
  }
  set master [[$inst getMaster] getName]
  set out [[[output_iterm $inst] getMTerm] getName]
  if {![dict exists $::functions $master $out]} {
    error "spare_eco.tcl: no function for $master/$out"
  }
  set expression [dict get $::functions $master $out]
  set values [dict create]
  foreach iterm [inputs $inst] {
    dict set values [[$iterm getMTerm] getName] [evaluate [$iterm getNet] $leaves]
  }
  set tcl_expression [string map {* && + ||} $expression]
  set tcl_expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $tcl_expression {[dict get $values &]}]
  return [expr [subst $tcl_expression] ? 1 : 0]
}

# Registers and ports behind a net, through gates.
proc support {net} {
  set found [dict create]
  set seen [dict create]
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver $net]
    if {$inst eq ""} {
      dict set found [$net getName] port
    } elseif {[is_register $inst]} {
      dict set found [$net getName] [$inst getName]
    } else {
      foreach iterm [inputs $inst] {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $found
}

# Gates behind a net, up to registers and ports, by name.
proc cone {net} {
  set cells [dict create]
  set seen [dict create]
  set queue [list $net]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver $net]
    if {$inst ne "" && ![is_register $inst]} {
      dict set cells [$inst getName] $inst
      foreach iterm [inputs $inst] {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cells
}

# SPARES
# Every spare gate whose output is free can serve. The pool is kept by master, with each gate's centre.
set pool [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [is_register $inst]} {
    continue
  }
  set output [output_iterm $inst]
  if {$output eq "" || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    continue
  }
  set box [$inst getBBox]
  dict lappend pool [[$inst getMaster] getName] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {master gates} $pool {
  note [format "pool %-16s %4d free" $master [llength $gates]]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Pins are moved on nets that the flow holds as well, which keep their hold.
proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict set ::touched [$net getName] $net
}

# REACH
# After the fix, nine in ten registers of every engine unit must still see 96 free spare gates within 150 um, as
# in the specification's Spare cells section. Each register's count is kept here, binned by the reach.
set reach [expr {150 * $dbu}]
set reach_gates 96
set register_bins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]
      || ![regexp {^u_engine[0-3]\.(u_hunt|u_ctx_pipe|u_sig|u_ctrl)\.} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend register_bins [list [expr {$x / $reach}] [expr {$y / $reach}]] [list [$inst getName] $x $y]
}

# Registers within reach of a point, by name.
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

set touched [dict create]
set used {}
set gates_near [dict create]
dict for {master gates} $pool {
  foreach gate $gates {
    foreach name [registers_near [lindex $gate 1] [lindex $gate 2]] {
      dict incr gates_near $name
    }
  }
}

# Takes a free spare of the master near the point, joins its inputs to the nets given by pin, and gives its output
# a new net. Returns the new net. Of the spares within 60 um of the nearest, the one that leaves the fewest
# registers short of their reach is taken, and of those the nearest.
proc spare_gate {master point pins net_name} {
  lassign $point x y
  set ranked {}
  set index 0
  foreach gate [dict get $::pool $master] {
    lappend ranked [list [expr {abs([lindex $gate 1] - $x) + abs([lindex $gate 2] - $y)}] $index]
    incr index
  }
  if {$ranked eq {}} {
    error "spare_eco.tcl: no free $master is left"
  }
  set ranked [lsort -real -index 0 $ranked]
  set window [expr {[lindex $ranked 0 0] + 60 * $::dbu}]
  set best -1
  set best_cost inf
  foreach candidate $ranked {
    lassign $candidate distance index
    if {$distance > $window} {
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
      set best_distance $distance
    }
  }
  set gate [lindex [dict get $::pool $master] $best]
  foreach name [registers_near [lindex $gate 1] [lindex $gate 2]] {
    dict incr ::gates_near $name -1
  }
  set inst [lindex [dict get $::pool $master] $best 0]
  dict set ::pool $master [lreplace [dict get $::pool $master] $best $best]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set ::touched [$old getName] $old
      detach $iterm
    }
    attach $iterm $net
  }
  set output [output_iterm $inst]
  if {[$output getNet] ne "NULL"} {
    dict set ::touched [[$output getNet] getName] [$output getNet]
    detach $output
  }
  set net [odb::dbNet_create $::block $net_name]
  $output connect $net
  $inst setDoNotTouch 1
  dict set ::touched $net_name $net
  lappend ::used [list $inst $net_name [expr {$best_distance / $::dbu}]]
  note [format "  %-22s %-16s %-30s %6.1f um from its target" $net_name $master [$inst getName] \
    [expr {$best_distance / $::dbu}]]
  return $net
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  dict set ::touched [$old getName] $old
  detach $iterm
  attach $iterm $net
  $inst setDoNotTouch $held
}

# A selected channel bit or its inverse, made once.
proc literal {bit value} {
  upvar 1 shifted shifted inverted inverted engine engine consumer_centre consumer_centre
  if {$value} {
    return [dict get $shifted $bit]
  }
  if {![dict exists $inverted $bit]} {
    dict set inverted $bit [spare_gate sg13g2_inv_2 $consumer_centre [list A [dict get $shifted $bit]] \
      eco_engine${engine}_channel_bit${bit}_n]
  }
  return [dict get $inverted $bit]
}

# THE FIX IN EACH ENGINE
# The router tracks every change from here on.
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) eq "1"}]
if {!$plan_only} {
  global_route -start_incremental
}
for {set engine 0} {$engine < 4} {incr engine} {
  set ctrl u_engine$engine.u_ctrl
  set port u_ring.u_port$engine
  note "engine $engine"

  # The group write as the hunt sees it: the one net from the control unit in the cone of the hunt's window
  # counter, and the pin through which the hunt reads it. The freed-group registers must read it there alone.
  set group_write ""
  set hunt_pin ""
  set registers [list u_engine$engine.u_hunt.group_left\[0\]\$_DFFE_PN0P_ u_engine$engine.u_hunt.group_left\[1\]\$_DFFE_PN0P_]
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend registers u_engine$engine.u_hunt.group_freed\[$bit\]\$_DFFE_PN0P_
  }
  foreach register $registers {
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
      error "spare_eco.tcl: register $register is missing"
    }
    set seen [dict create]
    set queue [list [list [[$inst findITerm D] getNet] ""]]
    set found {}
    while {$queue ne {}} {
      set queue [lassign $queue item]
      lassign $item net via
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set source [driver $net]
      if {$source eq "" || [is_register $source]} {
        continue
      }
      if {[string match $ctrl.* [$source getName]]} {
        lappend found [list $net $via]
        continue
      }
      foreach iterm [inputs $source] {
        lappend queue [list [$iterm getNet] $iterm]
      }
    }
    if {$group_write eq ""} {
      if {[llength $found] != 1} {
        error "spare_eco.tcl: $register sees [llength $found] nets of $ctrl, expected the group write alone"
      }
      lassign [lindex $found 0] group_write hunt_pin
    } elseif {[lsearch -exact $found [list $group_write $hunt_pin]] < 0
              || [llength [lsearch -all -index 0 -exact $found $group_write]] != 1} {
      error "spare_eco.tcl: $register reads the group write through another pin"
    }
  }
  foreach iterm [$group_write getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $hunt_pin && ![string match $ctrl.* [[$iterm getInst] getName]]} {
      error "spare_eco.tcl: the group write of engine $engine also reaches [[$iterm getInst] getName]"
    }
  }
  note "  group write [$group_write getName], read by the hunt at [[$hunt_pin getInst] getName]/[[$hunt_pin getMTerm] getName]"

  # Register outputs that the fix reads.
  set types {}
  for {set group 0} {$group < 84} {incr group} {
    lappend types [q_net $ctrl.group_type\[$group\]\$_DFFE_PN0P_]
  }
  set args {}
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend args [q_net $port.copy_arg\[$bit\]\$_DFF_P_]
  }
  set op0 [q_net $port.copy_op\[0\]\$_DFF_P_]
  set op1 [q_net $port.copy_op\[1\]\$_DFF_P_]
  set data0 [q_net $port.copy_data\[0\]\$_DFF_P_]

  # The type of the channel's group: the one net behind exactly the 84 type registers and channel bits 2 to 8,
  # nearest to the type registers.
  set expected [dict create]
  foreach net $types {
    dict set expected [$net getName] 1
  }
  foreach net [lrange $args 2 8] {
    dict set expected [$net getName] 1
  }
  set candidates [dict create]
  set queue [list [list [lindex $types 0] 0]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {$depth > 12 || [dict exists $candidates [$net getName]]} {
      continue
    }
    dict set candidates [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} {
        continue
      }
      set output [output_iterm [$iterm getInst]]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  set roots {}
  dict for {name net} $candidates {
    set found [support $net]
    if {[dict size $found] == [dict size $expected]
        && [llength [lmap key [dict keys $found] { expr {[dict exists $expected $key] ? $key : [continue]} }]] == [dict size $expected]} {
      lappend roots $net
    }
  }
  set root ""
  foreach net $roots {
    set inner 0
    foreach other $roots {
      if {$other ne $net && [dict exists [cone $net] [[driver $other] getName]]} {
        set inner 1
      }
    }
    if {!$inner} {
      lappend root $net
    }
  }
  if {[llength $root] != 1} {
    error "spare_eco.tcl: engine $engine has [llength $root] nets for the group type of a channel"
  }
  note "  group type of the channel: [$root getName], driven by [[driver $root] getName]"

  # The root's own cone: gates whose outputs reach nothing but the root. Its inputs from outside, apart from the
  # type registers, are functions of channel bits 2 to 8 alone.
  set root_cone [cone $root]
  set own [dict create [[driver $root] getName] 1]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $root_cone {
      if {[dict exists $own $name]} {
        continue
      }
      set loads [lmap iterm [[[output_iterm $inst] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
      }]
      if {[llength [lmap load $loads { expr {[dict exists $own $load] ? [continue] : $load} }]] == 0} {
        dict set own $name 1
        set grown 1
      }
    }
  }
  set type_names [lmap net $types { $net getName }]
  set boundary [dict create]
  dict for {name value} $own {
    foreach iterm [inputs [$block findInst $name]] {
      set net [$iterm getNet]
      set source [driver $net]
      if {[$net getName] in $type_names || ($source ne "" && [dict exists $own [$source getName]])} {
        continue
      }
      dict lappend boundary [$net getName] $iterm
    }
  }
  note "  [dict size $own] gates reach only the root, through [dict size $boundary] nets of channel bits"

  # Each boundary net as a function of the channel bits behind it: the bits and a truth table, first bit fastest.
  set arg_names [lmap net $args { $net getName }]
  set functions_of [dict create]
  dict for {name iterms} $boundary {
    set net [[lindex $iterms 0] getNet]
    set bits {}
    foreach leaf [dict keys [support $net]] {
      set bit [lsearch -exact $arg_names $leaf]
      if {$bit < 2} {
        error "spare_eco.tcl: boundary net $name depends on $leaf"
      }
      lappend bits $bit
    }
    set bits [lsort -integer $bits]
    if {[llength $bits] > 2} {
      error "spare_eco.tcl: boundary net $name depends on [llength $bits] channel bits"
    }
    set table {}
    for {set code 0} {$code < (1 << [llength $bits])} {incr code} {
      set leaves [dict create]
      set index 0
      foreach bit $bits {
        dict set leaves [lindex $arg_names $bit] [expr {($code >> $index) & 1}]
        incr index
      }
      lappend table [evaluate $net $leaves]
    }
    dict set functions_of $name [list $bits $table]
  }

  # SELECT
  # In a group write the channel field holds the group in bits 0 to 6, so the root's cone takes bit k-2 where it
  # took bit k. The engine sees the ring port's operation less one, so the select, copy_op[0] XNOR copy_op[1], is
  # 1 for a group write and 0 for a read or a mode write. The ring port decodes the same already, but its net
  # would then drive ten pins against the library's fanout limit of eight, so the select has a gate of its own.
  set point [centre [list [driver $op0] [driver $op1]]]
  set select [spare_gate sg13g2_xnor2_1 $point [list A $op0 B $op1] eco_engine${engine}_group_select]
  set table {}
  foreach {a b} {0 0 1 0 0 1 1 1} {
    lappend table [evaluate $select [dict create [$op0 getName] $a [$op1 getName] $b]]
  }
  if {$table ne {1 0 0 1}} {
    error "spare_eco.tcl: engine $engine select gives $table"
  }

  set consumers [lmap iterm [concat {*}[dict values $boundary]] { $iterm getInst }]
  set consumer_centre [centre $consumers]
  set shifted [dict create]
  set inverted [dict create]
  foreach bit [lsort -integer -unique [concat {*}[lmap value [dict values $functions_of] { lindex $value 0 }]]] {
    set sources [list [driver [lindex $args $bit]] [driver [lindex $args [expr {$bit - 2}]]]]
    lassign [centre $sources] x0 y0
    lassign $consumer_centre x1 y1
    dict set shifted $bit [spare_gate sg13g2_mux2_1 [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      [list A0 [lindex $args $bit] A1 [lindex $args [expr {$bit - 2}]] S $select] eco_engine${engine}_channel_bit$bit]
  }

  # Each boundary net is made again from the selected bits: a bit or its inverse, a single minterm by a NOR of
  # literals, a single maxterm by a NAND.
  set decode 0
  dict for {name value} $functions_of {
    lassign $value bits table
    set iterms [dict get $boundary $name]
    set point [centre [lmap iterm $iterms { $iterm getInst }]]
    if {[llength $bits] == 1} {
      switch -- $table {
        {0 1} { set net [dict get $shifted [lindex $bits 0]] }
        {1 0} { set net [literal [lindex $bits 0] 0] }
        default { error "spare_eco.tcl: boundary net $name is constant" }
      }
    } else {
      lassign $bits a b
      set ones [lsearch -all -exact $table 1]
      set zeros [lsearch -all -exact $table 0]
      if {[llength $ones] == 1} {
        set code [lindex $ones 0]
        set net [spare_gate sg13g2_nor2_1 $point [list A [literal $a [expr {!($code & 1)}]] B [literal $b [expr {!(($code >> 1) & 1)}]]] \
          eco_engine${engine}_channel_decode[incr decode]]
      } elseif {[llength $zeros] == 1} {
        set code [lindex $zeros 0]
        set net [spare_gate sg13g2_nand2_1 $point [list A [literal $a [expr {$code & 1}]] B [literal $b [expr {($code >> 1) & 1}]]] \
          eco_engine${engine}_channel_decode[incr decode]]
      } else {
        error "spare_eco.tcl: boundary net $name has table $table"
      }
    }
    foreach iterm $iterms {
      move_pin $iterm $net
    }
  }

  # CHECK OF THE ROOT
  # Every group with each operation code, the unused upper channel bits at random, and two type patterns that are
  # each other's inverse: the root must give the type of the group in a group write, or of the channel's group in
  # a read or a mode write, with one polarity throughout.
  expr {srand(1 + $engine)}
  set polarity ""
  set cases 0
  for {set index 0} {$index < 84} {incr index} {
    foreach {op_low op_high group_op} {1 0 0 0 1 0 1 1 1} {
      set pattern [lmap net $types { expr {int(rand() * 2)} }]
      foreach flip {0 1} {
        set leaves [dict create]
        foreach net $types bit $pattern {
          dict set leaves [$net getName] [expr {$bit ^ $flip}]
        }
        set channel [expr {$group_op ? $index | (int(rand() * 4) << 7) : ($index << 2) | int(rand() * 4)}]
        for {set bit 0} {$bit < 9} {incr bit} {
          dict set leaves [lindex $arg_names $bit] [expr {($channel >> $bit) & 1}]
        }
        dict set leaves [$op0 getName] $op_low
        dict set leaves [$op1 getName] $op_high
        set value [evaluate $root $leaves]
        set type [dict get $leaves [lindex $type_names $index]]
        set this [expr {$value == $type ? "true" : "inverted"}]
        if {$polarity eq ""} {
          set polarity $this
        } elseif {$polarity ne $this} {
          error "spare_eco.tcl: engine $engine root gives the wrong type for channel $channel, operation $op_high$op_low"
        }
        incr cases
      }
    }
  }
  note "  root checked on $cases cases, every group in reads, mode writes and group writes: the type, $polarity"

  # GATED GROUP WRITE
  set point [centre [list [driver $root] [driver $data0] [driver $group_write] [$hunt_pin getInst]]]
  set differs [spare_gate [expr {$polarity eq "true" ? "sg13g2_xor2_1" : "sg13g2_xnor2_1"}] $point \
    [list A $data0 B $root] eco_engine${engine}_type_differs]
  set point [centre [list [driver $group_write] [$hunt_pin getInst]]]
  set changed_n [spare_gate sg13g2_nand2_1 $point [list A $group_write B $differs] eco_engine${engine}_group_change_n]
  set changed [spare_gate sg13g2_inv_2 $point [list A $changed_n] eco_engine${engine}_group_change]
  move_pin $hunt_pin $changed
}

# FANOUT
# Every net that gained pins keeps to the library's fanout limit of eight.
dict for {name net} $touched {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    error "spare_eco.tcl: net $name drives $loads pins"
  }
}

# PLAN
note "[llength $used] spare gates, [dict size $touched] nets with changed pins"
set farthest [tcl::mathfunc::max {*}[lmap gate $used { lindex $gate 2 }]]
note [format "farthest spare %.1f um from its target" $farthest]
set out [open $::env(REPORTS_DIR)/spare_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
set out [open $::env(REPORTS_DIR)/spare_eco_gates.txt w]
foreach gate $used {
  lassign $gate inst net distance
  set box [$inst getBBox]
  puts $out [format "%s %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] $net \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $out
close $plan
if {$plan_only} {
  exit
}

# ROUTING
# A net keeps its old wires unless they are destroyed. The release 1.1 database holds no metal fill, since the
# flow's fill stage only copies it, so there is none to take out and put back around the new wires.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/spare_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "spare_eco.tcl: nets are left unrouted"
}
set violations [check_antennas]
if {$violations > 0} {
  error "spare_eco.tcl: $violations antenna violations on the routed nets, and a diode would add a cell"
}

# TIMING OF THE TOUCHED PATHS
# The wires are extracted at nominal RC and read at both corners, as in the layout's ECO rounds.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/spare_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set out [open $::env(REPORTS_DIR)/spare_eco_timing.txt w]
set negative {}
foreach corner {slow fast} {
  puts $out [format "%s setup WNS %.3f hold WNS %.3f" $corner [sta::worst_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
for {set engine 0} {$engine < 4} {incr engine} {
  foreach net [list eco_engine${engine}_group_change eco_engine${engine}_type_differs] {
    foreach {corner delay} {slow max fast min} {
      set path [lindex [find_timing_paths -through [get_nets $net] -corner $corner -path_delay $delay] 0]
      set slack [sta::time_sta_ui [$path slack]]
      puts $out [format "%-32s %-4s %s slack %.3f ns to %s" $net $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name [$path pin]]]
      if {$slack < 0} {
        lappend negative "$net $corner $slack"
      }
    }
  }
}
close $out
puts [exec cat $::env(REPORTS_DIR)/spare_eco_timing.txt]
if {$negative ne {}} {
  error "spare_eco.tcl: the ECO's paths miss timing: [join $negative {, }]"
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
