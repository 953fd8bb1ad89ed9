# Usage: source, then add_fill_model TILES. Adds every metal fill tile of TILES (lines of layer and box in database
# units, as the fill stage writes them) to the loaded database as a shape of a grounded net of its own, FILL_MODEL.
# The extraction then counts each tile's coupling as ground capacitance, the upper bound of a floating tile's
# (specification, Fill in timing). Lines of layers that the technology LEF does not route (Activ, GatPoly) are
# counted and left out.
proc add_fill_model {tiles} {
  if {![file readable $tiles]} {
    error "missing fill tiles $tiles"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$block findNet FILL_MODEL] ne "NULL"} {
    error "the database already has a net FILL_MODEL"
  }
  set net [odb::dbNet_create $block FILL_MODEL]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set layers {}
  set added 0
  set skipped 0
  set channel [open $tiles]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 5} {
      close $channel
      error "$tiles: line not understood: $line"
    }
    lassign $line name x1 y1 x2 y2
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      dict set layers $name [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" ? $layer : ""}]
    }
    set layer [dict get $layers $name]
    if {$layer eq ""} {
      incr skipped
      continue
    }
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    incr added
  }
  close $channel
  if {$added == 0} {
    error "$tiles holds no metal fill tile"
  }
  puts "fill_model: $added metal tiles added to FILL_MODEL, $skipped tiles of other layers left out"
  return $added
}
