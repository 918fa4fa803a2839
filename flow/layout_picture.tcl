# Layout picture

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF_IN)

# Draw cells, macros and pins, with the supply nets hidden
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(PICTURE_OUT)
