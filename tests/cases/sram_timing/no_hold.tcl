# SRAM scale file that stops before the fast corner's hold ratios
dict set sram_scale ss_100C_1v60 delay {min 1.297 max 2.071}
dict set sram_scale ss_100C_1v60 setup {min 1.851 max 3.551}
dict set sram_scale ss_100C_1v60 hold {min 1.317 max 3.208}
dict set sram_scale ff_n40C_1v95 delay {min 0.492 max 0.830}
dict set sram_scale ff_n40C_1v95 setup {min 0.488 max 0.875}
