include = ["signoff/mrigal_frm.limits.toml", "signoff/mrigal_frm.common.toml"]
name = "mrigal_frm_primed"
design = "design.primed.json"

[vars]
handoff = "build/flow/results/final_primed"
synth = "build/primed/synth/mrigal_frm.v"
start = "build/flow/results/final_fill/6_final.def"

[files]
synth = "$synth"
def = "$handoff/6_final.def"
gds = "$handoff/6_final.gds"

# FROZEN LAYOUT
# Release 1.5 is a metal-only change of release 1.4's layout: in each engine one register pin is reconnected through
# two spare inverters that are already placed, on release 1.3's routed database, and the result is filled again by
# release 1.4's fill stage. Every cell keeps its place and size, and the new wires keep to Metal1 to Metal5. The
# start is release 1.4's filled DEF.
# The tiles that follow the new wires lie on Metal2 to Metal4, outside the frozen layers, so the fill needs no
# exception here (a first run with one failed: the exception matched no change).
[frozen]
start = "$start"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of release 1.4: one register pin in each engine reconnected through two spare inverters, routed on Metal1 to Metal5, and the layout filled again"

# The ECO adds, removes, moves and resizes no cell. It changes the pins of 21 nets: the eight new ones, the four
# sources and four former D nets, and five tie nets that give up spare inputs. The router routes only those, with
# every other net held fixed, so the bound is that count with room for the fill's own changes, set before the
# routed run.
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
max = 32

# PROJECT FAULTS
# The register takes primed after the byte again, so that the SF byte that completes a signaling timeslot and then
# drops frame loses its event, and the bench run that holds the cases of the change must fail.
[[fault]]
name = "primed_after_byte"
patch = "eco/signaling_primed/faults/primed_after_byte.patch"
fails = "bench:run/test=events"

# Release 1.2's faults, rewritten by make for the patched copy of this release (make primed-source).
# The fault takes the type compare out of the patched RTL, so that every group write frees its members' slots
# again, and the bench run of the change must fail.
[[fault]]
name = "type_compare_removed"
patch = "build/primed/faults/type_compare_removed.patch"
fails = "bench:run/test=group_write_same_type"

# A group write of group 84 to 127 is judged legal on bits 8:2 and ends DONE, so the illegal group case must fail.
[[fault]]
name = "group_legality_from_channel_field"
patch = "build/primed/faults/group_legality_from_channel_field.patch"
fails = "bench:run/test=group_write_same_type"

# A mode write with en at 0 is checked against the group type, so the case of either type bit must fail.
[[fault]]
name = "mode_type_check_without_enable"
patch = "build/primed/faults/mode_type_check_without_enable.patch"
fails = "bench:run/test=group_write_same_type"

# A mode write at a full lane waits past its limit and frees the member's slot, so the wait limit case must fail.
[[fault]]
name = "wait_limit_removed"
patch = "build/primed/faults/wait_limit_removed.patch"
fails = "bench:run/test=group_write_same_type"

# HAND-OFF VIEWS
# The views committed in handoff/ equal those that 'make primed-handoff' builds from the filled layout of release
# 1.5, with the fill-aware extraction.
[[rebuilt]]
committed = "handoff/mrigal_frm.lef"
built = "build/handoff_primed/mrigal_frm.lef"

[[rebuilt]]
committed = "handoff/mrigal_frm_slow_1p08V_125C.lib"
built = "build/handoff_primed/mrigal_frm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/mrigal_frm_fast_1p32V_m40C.lib"
built = "build/handoff_primed/mrigal_frm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/mrigal_frm_typ_1p20V_25C.lib"
built = "build/handoff_primed/mrigal_frm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/mrigal_frm_shift_slow_1p08V_125C.lib"
built = "build/handoff_primed/mrigal_frm_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/mrigal_frm_shift_fast_1p32V_m40C.lib"
built = "build/handoff_primed/mrigal_frm_shift_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/mrigal_frm.func.sdc"
built = "build/handoff_primed/mrigal_frm.func.sdc"

[[rebuilt]]
committed = "handoff/mrigal_frm.shift.sdc"
built = "build/handoff_primed/mrigal_frm.shift.sdc"

[[rebuilt]]
committed = "handoff/mrigal_frm.bist.sdc"
built = "build/handoff_primed/mrigal_frm.bist.sdc"

[[rebuilt]]
committed = "handoff/mrigal_frm.scan.toml"
built = "build/handoff_primed/mrigal_frm.scan.toml"

# DECKS
# The kit's extra rules and its density rules run on the handed-off GDS in signoff/mrigal_frm_drc.toml; a release
# of over 10,000 cells leaves the extra rules out here as well.
[decks]
extra_rules = false
