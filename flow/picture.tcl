foreach lef $env(EXI_LEFS) {
  read_lef $lef
}
read_def $env(EXI_DEF)

# without the power grid, resolution in um a pixel
set resolution [expr {[info exists env(EXI_RESOLUTION)] ? $env(EXI_RESOLUTION) : 0.1}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(EXI_IMAGE)
