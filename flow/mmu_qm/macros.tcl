# Queue manager macro placement

global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find a macro by the wrapper instance that holds it
proc find_macro {wrapper} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

# Place on the site grid in x and on a common multiple of the row and M4
# pitches (2.16 um) in y, so that the M4 pins lie on tracks
proc place_on_grid {inst x y orientation} {
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  set y [expr {2.16 * round($y / 2.16)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Occupancy copies in one row along the north edge
# The north edge faces the arbiter and the crossbar above the queue manager.
# The copies form two mirrored pairs, each facing its own channel, since the
# copy writer puts the same word into all four. The row is centred, so that
# the lookup pins beside it reach the core on either side.
set copies [lmap k {0 1 2 3} {find_macro u_copy$k}]
set master [[lindex $copies 0] getMaster]
set width [expr {0.054 * ceil(double([$master getWidth]) / $dbu / 0.054 - 1e-6)}]
set height [expr {double([$master getHeight]) / $dbu}]
set channel 5.022
set gap 4.968
set row_width [expr {4 * $width + 2 * $channel + $gap}]
set x [expr {0.5 * ($core_left + $core_right - $row_width)}]
set row_y [expr {2.16 * floor(($core_top - $height) / 2.16)}]
foreach {a b} $copies {
  place_on_grid $a $x $row_y MY
  set x [expr {$x + $width + $channel}]
  place_on_grid $b $x $row_y R0
  set x [expr {$x + $width + $gap}]
}

# Keep cells off the macros and their edges
set halo [expr {int(2.0 * $dbu)}]
foreach inst $copies {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Keep the channels free at first placement
foreach inst [list [lindex $copies 0] [lindex $copies 2]] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + int(round($channel * $dbu))}] [$box yMax]]
  $blockage setSoft
}
