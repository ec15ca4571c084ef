foreach lef $env(EXI_LEFS) {
  read_lef $lef
}
read_def $env(EXI_DEF)

# cells and macros over the signal layers, without the power grid
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(EXI_IMAGE)
