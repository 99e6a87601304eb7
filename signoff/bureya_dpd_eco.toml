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
  "_069111_", "_069136_", "_076672_", "_079965_", "_088507_", "_089096_", "_093617_", "_096706_",
  "_106411_", "_106412_", "_106788_", "_107279_", "_108424_", "_111026_", "_111357_", "_116652_",
  "_116679_", "_116687_", "_116691_", "_116729_", "_116819_", "_117387_", "_118713_", "_122107_",
  "_122141_", "_123448_", "_123454_", "_124028_", "_124030_", "_124123_",
]
reason = "a kit update taken by ECO after sign-off: chip integration keeps the block's abstract, the clock tree keeps its signed-off skew, and no other cell of the signed-off placement moves"

# The ECO's own bounds: only the banned cells go, none of the others moves, and each is replaced
# by at most three cells
[[goal]]
figure = "cells_removed"
min = 30
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 90
