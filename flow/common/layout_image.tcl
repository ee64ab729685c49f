# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# The supply grid would cover the cells, so it is left out. Without a
# resolution the image is too large to be written.
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
