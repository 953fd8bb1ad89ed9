include = ["signoff/mrigal_frm.limits.toml", "signoff/mrigal_frm.common.toml"]
name = "mrigal_frm_xtalk"
design = "design.eco.json"

[vars]
handoff = "build/flow/results/final_xtalk"
synth = "build/eco/synth/mrigal_frm.v"
start = "build/flow/results/final_eco/6_final.def"

[files]
synth = "$synth"
def = "$handoff/6_final.def"
gds = "$handoff/6_final.gds"

# FROZEN BASE LAYERS
# Release 1.3 is a metal-only change of release 1.2's routed database: repeaters and hold delays are spare gates
# that are already placed, and victims are routed again with double spacing, so the base layers stay and only
# wires and vias may differ. The new wires keep to Metal1 to Metal5, so the top layers, which carry the supply
# grid, are frozen as well. The start is the DEF that the flow writes of that database.
[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO on the spare cells and wiring of release 1.2, routed on Metal1 to Metal5"

# The ECO adds, removes, moves and resizes no cell. The bound was set before the first routed run from the plan of
# then, 372 nets (364 routed again with double spacing and 8 more whose pins change), with a quarter more for
# neighbours that the router has to move and 50 for the aggressors of a second round of the glitch check. That run
# moved about four neighbours for each spaced net, 1,589 in all, so the plan was cut to the worst 70 of the glitch
# check's data nets and touches 104 nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 520

# PROJECT FAULT
# The fault takes the type compare out of the patched RTL, so that every group write frees its members' slots
# again, and the bench run of the change must fail.
[[fault]]
name = "type_compare_removed"
patch = "eco/group_write_same_type/faults/type_compare_removed.patch"
fails = "bench:run/test=group_write_same_type"

# A group write of group 84 to 127 is judged legal on bits 8:2 and ends DONE, so the illegal group case must fail.
[[fault]]
name = "group_legality_from_channel_field"
patch = "eco/group_write_same_type/faults/group_legality_from_channel_field.patch"
fails = "bench:run/test=group_write_same_type"

# A mode write with en at 0 is checked against the group type, so the case of either type bit must fail.
[[fault]]
name = "mode_type_check_without_enable"
patch = "eco/group_write_same_type/faults/mode_type_check_without_enable.patch"
fails = "bench:run/test=group_write_same_type"

# A mode write at a full lane waits past its limit and frees the member's slot, so the wait limit case must fail.
[[fault]]
name = "wait_limit_removed"
patch = "eco/group_write_same_type/faults/wait_limit_removed.patch"
fails = "bench:run/test=group_write_same_type"

# HAND-OFF VIEWS
# The views committed in handoff/release_1_3/ equal those that 'make xtalk-handoff' builds from the layout of release 1.3.
[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm.lef"
built = "build/handoff_xtalk/mrigal_frm.lef"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm_slow_1p08V_125C.lib"
built = "build/handoff_xtalk/mrigal_frm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm_fast_1p32V_m40C.lib"
built = "build/handoff_xtalk/mrigal_frm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm_typ_1p20V_25C.lib"
built = "build/handoff_xtalk/mrigal_frm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm_shift_slow_1p08V_125C.lib"
built = "build/handoff_xtalk/mrigal_frm_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm_shift_fast_1p32V_m40C.lib"
built = "build/handoff_xtalk/mrigal_frm_shift_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm.func.sdc"
built = "build/handoff_xtalk/mrigal_frm.func.sdc"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm.shift.sdc"
built = "build/handoff_xtalk/mrigal_frm.shift.sdc"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm.bist.sdc"
built = "build/handoff_xtalk/mrigal_frm.bist.sdc"

[[rebuilt]]
committed = "handoff/release_1_3/mrigal_frm.scan.toml"
built = "build/handoff_xtalk/mrigal_frm.scan.toml"

# DECKS
# The kit's extra DRC rules run on one core for over an hour on this die; a release of over 10,000 cells leaves
# them out as well. They run on the layout that the current release hands off in a configuration of their own,
# signoff/mrigal_frm_drc.toml.
[decks]
extra_rules = false
