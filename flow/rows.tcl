# Row pieces too short for a cell, such as the one between the two context macros, are dropped, so that no
# rail is left without a strap.
cut_rows -row_min_width 20

# TRUNK KEEP-OUT
# The clock trunk's root stands under the core_clk pin and its taps in pairs at a quarter of the die from each end,
# at mid-height (flow/clock_trunk.tcl). Logic and spare clusters crowded the taps so closely that the wide trunk
# reached their inputs only through narrow jogs. Soft blockages keep placement away from those spots, and decap
# keeps to them as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepouts [list \
  [list [expr {[$die dx] / 4}] [expr {[$die dy] / 2}] 60 30] \
  [list [expr {3 * [$die dx] / 4}] [expr {[$die dy] / 2}] 60 30] \
  [list [expr {[$die dx] / 2}] [expr {[$core yMax] - round(7.5 * $dbu)}] 40 15]]
foreach keepout $keepouts {
  lassign $keepout x y width height
  set half_width [expr {round($width * $dbu / 2)}]
  set half_height [expr {round($height * $dbu / 2)}]
  set blockage [odb::dbBlockage_create $block [expr {$x - $half_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width}] [expr {$y + $half_height}]]
  $blockage setSoft
}
puts "rows: [llength $keepouts] soft blockages around the clock trunk's root and taps"
