include = ["signoff/mrigal_frm.limits.toml", "signoff/mrigal_frm.common.toml"]
design = "design.json"

[vars]
handoff = "build/flow/results/final"
synth = "build/synth/mrigal_frm.v"

[files]
synth = "$synth"
def = "$handoff/6_final.def"
gds = "$handoff/6_final.gds"

# PROJECT FAULTS
# Each patch plants one of the design's own hazards, and the bench run that covers it must fail.
[[fault]]
name = "bypass_removed"
patch = "tests/faults/bypass_removed.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "bist_bit9_guard_removed"
patch = "tests/faults/bist_bit9_guard_removed.patch"
fails = "bench:run/test=bist"

[[fault]]
name = "overflow_before_event"
patch = "tests/faults/overflow_before_event.patch"
fails = "bench:run/test=events"

[[fault]]
name = "poll_wrong_node"
patch = "tests/faults/poll_wrong_node.patch"
fails = "bench:run/test=ring"

# HAND-OFF VIEWS
# The views committed in handoff/release_1_1/ equal those that 'make handoff' builds from release 1.1's layout.
[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm.lef"
built = "build/handoff/mrigal_frm.lef"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm_slow_1p08V_125C.lib"
built = "build/handoff/mrigal_frm_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm_fast_1p32V_m40C.lib"
built = "build/handoff/mrigal_frm_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm_typ_1p20V_25C.lib"
built = "build/handoff/mrigal_frm_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm_shift_slow_1p08V_125C.lib"
built = "build/handoff/mrigal_frm_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm_shift_fast_1p32V_m40C.lib"
built = "build/handoff/mrigal_frm_shift_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm.func.sdc"
built = "build/handoff/mrigal_frm.func.sdc"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm.shift.sdc"
built = "build/handoff/mrigal_frm.shift.sdc"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm.bist.sdc"
built = "build/handoff/mrigal_frm.bist.sdc"

[[rebuilt]]
committed = "handoff/release_1_1/mrigal_frm.scan.toml"
built = "build/handoff/mrigal_frm.scan.toml"

# DECKS
# The kit's extra DRC rules run on one core for over an hour on this die; a release of over 10,000 cells leaves
# them out as well. They run on the layout that the current release hands off in a configuration of their own,
# signoff/mrigal_frm_drc.toml.
[decks]
extra_rules = false
