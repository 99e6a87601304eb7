# Bureya-DPD sign-off power in service, after the kit update on the ECO layout: the same
# configuration, with power taken over the workload's window in which every lane runs
include = ["signoff/bureya_dpd_eco.toml"]

# The installed kit's window, since both kits run the same workload
[power]
from_ns = 55082.810
to_ns = 79144.040
