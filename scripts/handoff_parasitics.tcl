# Usage: openroad -exit scripts/handoff_parasitics.tcl, with LAYOUT_DEF, LAYOUT_DB and SPEF set. Reads the final
# DEF, keeps it as a database for the other hand-off steps and writes its parasitics at nominal RC. With FILL_TILES
# set, the fill model of those tiles is added first (specification, Fill in timing).
# Extraction takes the kit's OpenRCX rules and the technology LEF's via resistances, as sign-off's does, so that
# the corners made from this file by scaling equal sign-off's.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# LAYOUT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(LAYOUT_DEF)
if {[info exists ::env(FILL_TILES)] && $::env(FILL_TILES) ne ""} {
  source [file join [file dirname [info script]] fill_model.tcl]
  add_fill_model $::env(FILL_TILES)
}
write_db $::env(LAYOUT_DB)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
