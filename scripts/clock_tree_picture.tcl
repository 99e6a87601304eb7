# Picture of the clk_core trunk, H-tree, branches and taps over the floorplan, for the documents

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the trunk, H-tree, branches and the levels at the taps keep their wires in this session
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![string match clk_core_tree_* $name] && ![string match clk_core_tap_* $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Macros and those wires only
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Rows/*} false} \
  -display_option {{Tracks/*} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(PICTURE_PNG)
