# Technology, cell and macro views, with Liberty at the slow and the fast corner

define_corners ss_100C_1v60 ff_n40C_1v95

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss_100C_1v60 $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff_n40C_1v95 $lib
}
