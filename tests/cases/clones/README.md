# Clone list cases

Hand-written clone lists that `scripts/check_clones.tcl` must refuse before it reads a layout.
`empty.txt` holds only comment lines. In `four_fields.txt` the third line carries a fourth field.
