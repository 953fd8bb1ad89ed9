# THE KIT'S FULL DRC DECK ON THE HANDED-OFF LAYOUT
# The main and the extra rules of the kit's deck, on the layout that the current release hands off (release 1.2's
# ECO layout, which release 1.3 keeps unless its own ECO replaces it). Only the drc group is run from this file:
#     signoff run signoff/mrigal_frm_drc.toml --only drc --out build/signoff/mrigal_frm_drc
# Every other check of the same layout runs from signoff/mrigal_frm_eco.toml.
include = ["signoff/mrigal_frm.limits.toml", "signoff/mrigal_frm.common.toml"]
name = "mrigal_frm_drc"
design = "design.eco.json"

[vars]
handoff = "build/flow/results/final_eco"
synth = "build/eco/synth/mrigal_frm.v"

[files]
synth = "$synth"
def = "$handoff/6_final.def"
gds = "$handoff/6_final.gds"

# DECKS
# The extra rules are on: this run takes over an hour, most of it on one core.
[decks]
extra_rules = true
