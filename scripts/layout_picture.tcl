# Picture of a layout from its DEF, for the documents

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are under a pixel at this width, so their density is drawn in 20 um bins instead.
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Rows/*} false} \
  -display_option {{Tracks/*} false} \
  -display_option {{Layers/*} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
