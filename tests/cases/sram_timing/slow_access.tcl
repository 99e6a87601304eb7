# SRAM scale file with a slow-corner access ten times the typical one, far past any kit cell's ratio
dict set sram_scale ss_100C_1v60 delay {min 1.297 max 10.0}
dict set sram_scale ss_100C_1v60 setup {min 1.851 max 3.551}
dict set sram_scale ss_100C_1v60 hold {min 1.317 max 3.208}
dict set sram_scale ff_n40C_1v95 delay {min 0.492 max 0.830}
dict set sram_scale ff_n40C_1v95 setup {min 0.488 max 0.875}
dict set sram_scale ff_n40C_1v95 hold {min 0.446 max 1.426}
