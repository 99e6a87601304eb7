# Bureya-DPD sign-off, flat at the top level, on the installed kit
include = ["signoff/bureya_dpd.limits.toml", "signoff/bureya_dpd.common.toml"]
design = "design.json"

# About 81,000 synthesized cells on one level
patience = 4

[files]
synth = "build/synth/bureya_dpd.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"
