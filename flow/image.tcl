# Picture of the placed design: pads, macros and cells, without the power grid

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PLACED).def

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PLACED).png
