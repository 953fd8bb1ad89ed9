# THE KIT'S FULL DRC DECK ON THE HANDED-OFF LAYOUT
# The main and the extra rules of the kit's deck and its density rules, on the GDS that the current release hands
# off (release 1.5's filled layout). Only the drc group is run from this file:
#     make signoff-drc
# Every other check of the same layout runs from signoff/mrigal_frm_primed.toml.
include = ["signoff/mrigal_frm.limits.toml", "signoff/mrigal_frm.common.toml"]
name = "mrigal_frm_drc"
design = "design.primed.json"
# The front-end part of the extra rules runs flat on one core and had not finished after 180 minutes on release
# 1.2's layout, sign-off's time-out at the default patience, so this run allows eight times the time-outs.
patience = 8

[vars]
handoff = "build/flow/results/final_primed"
synth = "build/primed/synth/mrigal_frm.v"

[files]
synth = "$synth"
def = "$handoff/6_final.def"
gds = "$handoff/6_final.gds"

# DECKS
# The extra rules and the density rules are on: this run takes over two hours, most of it on one core.
[decks]
extra_rules = true
density = true
