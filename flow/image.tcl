# Layout picture

source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, pins and blockages without the grid
save_image -resolution 2.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
