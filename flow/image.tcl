# Picture of a placed level, for the run records (openroad, offscreen)

source flow/common.tcl
read_lef $::tech_lef
read_lef $::cell_lef
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
# Supply wires would hide the cells
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE_PNG)
