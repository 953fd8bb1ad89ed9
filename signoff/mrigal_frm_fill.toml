include = ["signoff/mrigal_frm.limits.toml", "signoff/mrigal_frm.common.toml"]
name = "mrigal_frm_fill"
design = "design.eco.json"

[vars]
handoff = "build/flow/results/final_fill"
synth = "build/eco/synth/mrigal_frm.v"
start = "build/flow/results/final_xtalk/6_final.def"

[files]
synth = "$synth"
def = "$handoff/6_final.def"
gds = "$handoff/6_final.gds"

# FROZEN LAYOUT
# Release 1.4 adds fill to release 1.3's routed layout L13-b and nothing else: every cell keeps its place, and no
# wire or via of the database changes on any layer. The database carries the metal fill as DEF fill shapes, which
# sign-off's extraction does not read (specification, Fill in timing), and the fill is the one change allowed.
[frozen]
start = "$start"
keep = ["netlist", "placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
except = ["fill"]
reason = "fill of release 1.3's routed layout: the database gains the metal fill and nothing else; no cell, wire or via changes"

# The fill adds, removes, moves and resizes no cell and reroutes no signal net. Sign-off counts the DEF's fill as one
# rerouted net, the one change that frozen.except allows, so nets_rerouted is bounded at 1. The bound was set before
# the first run on the DEF with fill; the first run, on a DEF without fill, stopped because its start equalled it.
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
max = 1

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
# The views committed in handoff/release_1_4/ equal those that 'make fill-handoff' builds from the filled layout
# of release 1.4, with the fill-aware extraction.
[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm.lef"
built = "build/handoff_fill/mrigal_frm.lef"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm_slow_1p08V_125C.lib"
built = "build/handoff_fill/mrigal_frm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm_fast_1p32V_m40C.lib"
built = "build/handoff_fill/mrigal_frm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm_typ_1p20V_25C.lib"
built = "build/handoff_fill/mrigal_frm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm_shift_slow_1p08V_125C.lib"
built = "build/handoff_fill/mrigal_frm_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm_shift_fast_1p32V_m40C.lib"
built = "build/handoff_fill/mrigal_frm_shift_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm.func.sdc"
built = "build/handoff_fill/mrigal_frm.func.sdc"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm.shift.sdc"
built = "build/handoff_fill/mrigal_frm.shift.sdc"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm.bist.sdc"
built = "build/handoff_fill/mrigal_frm.bist.sdc"

[[rebuilt]]
committed = "handoff/release_1_4/mrigal_frm.scan.toml"
built = "build/handoff_fill/mrigal_frm.scan.toml"

# DECKS
# The kit's extra rules and its density rules run on the handed-off GDS in signoff/mrigal_frm_drc.toml; a release
# of over 10,000 cells leaves the extra rules out here as well.
[decks]
extra_rules = false
