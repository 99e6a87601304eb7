# Picture of a routed layout from its DEF, for the documents

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires by layer over the macros; supplies, fillers, rows and tracks left out
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Rows/*} false} \
  -display_option {{Tracks/*} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(PICTURE_PNG)
