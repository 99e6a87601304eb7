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
  "_069682_", "_070120_", "_072569_", "_073704_", "_076557_", "_080704_", "_081075_", "_085757_",
  "_106997_", "_107089_", "_107576_", "_107584_", "_107621_", "_109890_", "_112795_", "_115323_",
  "_115343_", "_115389_", "_115411_", "_115498_", "_115727_", "_115732_", "_115733_", "_115950_",
  "_116278_", "_117243_", "_117244_", "_117246_", "_117247_", "_117248_", "_117250_", "_117252_",
  "_117254_", "_117258_", "_117260_", "_117261_", "_117262_", "_117269_", "_117271_", "_117273_",
  "_117275_", "_117277_", "_117279_", "_117281_", "_117284_", "_117285_", "_117289_", "_117290_",
  "_117306_", "_117308_", "_117312_", "_117316_", "_118437_", "_118519_", "_118554_", "_119166_",
  "_119180_", "_119181_", "_119183_", "_119185_", "_119186_", "_119187_", "_119188_", "_119190_",
  "_119192_", "_119250_", "_119251_", "_122406_", "_122407_", "_122408_", "_122409_", "_122416_",
  "_122433_", "_122434_", "_122437_", "_122438_", "_122516_", "_122600_", "_122601_", "_122602_",
  "_122971_", "_122972_", "_122973_", "_122974_", "_122975_", "_122976_", "_122977_", "_124433_",
  "_124434_", "_124435_", "_124436_", "_124437_", "_124438_", "_124439_", "_124440_", "_124445_",
  "_124448_", "_124778_",
]
reason = "a kit update taken by ECO after sign-off: chip integration keeps the block's abstract, the clock tree keeps its signed-off skew, and no other cell of the signed-off placement moves"

# The ECO's own bounds: only the banned cells go, none of the others moves, and each is replaced
# by at most three cells
[[goal]]
figure = "cells_removed"
min = 98
max = 98

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 294
