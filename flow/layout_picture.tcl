# Layout picture

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF_IN)

# Draw cells, macros and pins, with the supply nets hidden
set pixels [expr {[info exists env(PICTURE_PIXELS)] ? $env(PICTURE_PIXELS) : 1600}]
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(PICTURE_OUT)
