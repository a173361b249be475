foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply nets hide the cells at this scale.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
