# Bureya-DPD sign-off after the kit update, on the ECO layout
include = ["signoff/bureya_dpd.limits.toml", "signoff/bureya_dpd.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/bureya_dpd.v"
def = "build/eco/7_eco.def"
gds = "build/eco/7_eco.gds"

# Extraction rules of the update: the kit's own with met1 to met3 capacitance raised 12%, written by
# make eco-rules
[[corner]]
name = "ss_100C_1v60"
rcx = "build/eco/rules/max.x1.12.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/eco/rules/nom.x1.12.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/eco/rules/min.x1.12.calibre"

# The ECO replaces banned cells and repairs timing on the signed-off layout, and leaves the block's
# outside and its clock tree as they are.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The banned cells of the start, which the ECO removes
except = [
  "_086751_", "_089260_", "_092565_", "_105947_", "_107576_", "_108398_", "_108446_", "_110570_",
  "_110588_", "_110844_", "_111792_", "_112042_", "_113866_", "_115314_", "_115464_", "_115471_",
  "_115485_", "_121741_", "_121744_", "_121753_", "_121767_", "_121776_", "_121781_", "_121784_",
  "_121850_", "_121854_", "_121875_", "_121879_", "_121883_", "_121884_", "_122790_", "_122792_",
  "_125149_",
]
reason = "a kit update taken by ECO after sign-off: chip integration keeps the block's abstract, the clock tree keeps its signed-off skew, and no other cell of the signed-off placement moves"

# The ECO's own bounds: only the banned cells go, none of the others moves, and each is replaced
# by at most three cells
[[goal]]
figure = "cells_removed"
min = 33
max = 33

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 99
