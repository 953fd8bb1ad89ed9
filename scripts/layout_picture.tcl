# Usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl, with LAYOUT_DEF and LAYOUT_PNG set,
# and optionally LAYOUT_PNG_WIDTH in pixels, LAYOUT_HIGHLIGHT, a pattern of instance names to highlight,
# LAYOUT_HIGHLIGHT_FILE, a file that lists such names first on each line, and LAYOUT_HIGHLIGHT_NETS, a pattern of
# net names whose wires are highlighted too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set width 2400
if {[info exists ::env(LAYOUT_PNG_WIDTH)]} {
  set width $::env(LAYOUT_PNG_WIDTH)
}
set block [ord::get_db_block]
set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $width}]

# VIEW
# Cells, macros, halos and the TopMetal1 tap straps. The lower grid and the wires would hide the floorplan.
proc save_layout {resolution file} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(LAYOUT_HIGHLIGHT)] && $::env(LAYOUT_HIGHLIGHT) ne ""} {
    gui::set_display_controls "Misc/Instances/Names" visible false
    select -type Inst -name $::env(LAYOUT_HIGHLIGHT) -highlight 0
  }
  if {[info exists ::env(LAYOUT_HIGHLIGHT_FILE)] && $::env(LAYOUT_HIGHLIGHT_FILE) ne ""} {
    gui::set_display_controls "Misc/Instances/Names" visible false
    set list [open $::env(LAYOUT_HIGHLIGHT_FILE)]
    while {[gets $list line] >= 0} {
      if {[llength $line] > 0} {
        select -type Inst -name [lindex $line 0] -highlight 0
      }
    }
    close $list
  }
  if {[info exists ::env(LAYOUT_HIGHLIGHT_NETS)] && $::env(LAYOUT_HIGHLIGHT_NETS) ne ""} {
    select -type Net -name $::env(LAYOUT_HIGHLIGHT_NETS) -highlight 1
  }
  gui::fit
  save_image -resolution $resolution $file
}

# The viewer only draws once it is shown, so the picture is taken inside it.
gui::show "save_layout $resolution $::env(LAYOUT_PNG)" false
if {![file exists $::env(LAYOUT_PNG)]} {
  error "layout_picture.tcl: no picture written to $::env(LAYOUT_PNG)"
}
