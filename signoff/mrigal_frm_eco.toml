include = ["signoff/mrigal_frm.limits.toml", "signoff/mrigal_frm.common.toml"]
name = "mrigal_frm_eco"
design = "eco/group_write_same_type/design.json"

[vars]
handoff = "build/flow/results/final_eco"
synth = "build/eco/synth/mrigal_frm.v"
start = "build/flow/results/final/6_final.odb"

[files]
synth = "$synth"
def = "$handoff/6_final.def"
gds = "$handoff/6_final.gds"

# FROZEN BASE LAYERS
# Release 1.2 is a metal-only change of release 1.1's routed database: the fix is made of spare gates that are
# already placed, so only wires and vias may differ.
[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
reason = "metal-only ECO on the spare cells of release 1.1"

# The ECO adds, removes, moves and resizes no cell. Its plan touches the pins of 239 nets: 80 new ones on the
# spare gates, 61 tie nets that give up spare inputs and 98 nets of the engines' control units and ring ports.
# The bound allows a quarter more for neighbours that the router has to move.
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
max = 300
