# Bureya-DPD sign-off power in service, on the installed kit: the same configuration, with power
# taken over the workload's window in which every lane runs
include = ["signoff/bureya_dpd.toml"]

# The window that make gating-window finds in the workload run: 2647 core cycles, each with all of
# lane_en set ahead of its edge. Both bounds fall on clk_core's falling edge, so every clock pulse
# in it is counted whole. The bench is locked and prints no figure for these times.
[power]
from_ns = 55082.810
to_ns = 79144.040
