# GLOBAL CONNECTIONS
# The macros' array supply VDDARRAY! shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TAP POSITIONS
# The chip feeds each rail at x = (2i+1)/10 of the die width and mid-height. A wide VDD and VSS strap pair is
# centred on each tap position, VDD to the west. The peak load is 73.75 mW, 68.3 mA a rail at 1.08 V, and with the
# 30% glitch allowance each tap draws at most 19.1 mA at peak and 23.9 mA at 1.25 times peak. The 30 um straps
# carry under 5% of their derated EM limit with the allowance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set tap_width 30.0
set tap_spacing 5.0
set tap_pitch [expr {$die_width / 5}]
set tap_offset [expr {$die_width / 10 - $core_x0 - ($tap_width + $tap_spacing) / 2}]
for {set tap 0} {$tap < 5} {incr tap} {
  set x [expr {(2 * $tap + 1) * $die_width / 10}]
  puts [format "pdn: tap %d VDD TopMetal1 %.3f %.3f, VSS TopMetal1 %.3f %.3f" $tap \
    [expr {$x - ($tap_width + $tap_spacing) / 2}] [expr {$die_height / 2}] \
    [expr {$x + ($tap_width + $tap_spacing) / 2}] [expr {$die_height / 2}]]
}

# CORE GRID
# Metal5 alone carries the current along the length from the taps, so it sets most of the drop: 3.9 mV at peak on
# the worse rail, 6.3 mV at 1.25 times peak with the glitch allowance, against 21.6 mV. With the allowance its
# straps carry at most 24% of the derated EM limit and Metal1 26%, against 70%. Its 20 um pitch puts two VDD
# straps over every macro's 47 um VDD! pin band.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer Metal5 -width 3.0 -pitch 20.0 -offset 3.0
add_pdn_stripe -grid core -layer TopMetal1 -width $tap_width -spacing $tap_spacing -pitch $tap_pitch \
  -offset $tap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The macros' supply pins run north to south on Metal4 and join the Metal5 straps that cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
