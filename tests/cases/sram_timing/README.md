# SRAM timing cases

Hand-written inputs of `scripts/check_sram_timing.tcl`. `slow_access.tcl` is a scale file whose
slow-corner SRAM delay is ten times the typical one, so every read group must miss setup at ss.
`no_hold.tcl` has no hold ratios at ff, which the check must refuse. `pending` lists the two hold misses
that a delay cell ahead of the lane 1 table's port 0 clock causes at ff, so that run must pass with
both printed as pending.
