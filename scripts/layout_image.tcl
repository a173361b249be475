foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Supply nets hide the cells at this scale. IMAGE_PIXELS sets the picture's
# width, else a pixel is 0.15 um.
set resolution 0.15
if {[info exists ::env(IMAGE_PIXELS)]} {
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(IMAGE_PIXELS)}]
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
