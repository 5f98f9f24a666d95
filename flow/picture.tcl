# The README's small picture of the routed chip, without the power grid

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 5.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
