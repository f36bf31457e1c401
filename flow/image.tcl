source flow/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [split $::env(BLOCK_LEFS) ,]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)

# The grid would hide the cells at this scale.
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
