# Bank macro placement

global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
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

# Width rounded up to whole sites, so that abutting macros stay apart
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {0.054 * ceil(double([$master getWidth]) / $dbu / 0.054 - 1e-6)}]
  list $width [expr {double([$master getHeight]) / $dbu}]
}

# Place a macro with its lower left corner on the site grid in x and on a
# common multiple of the row and M4 pitches (2.16 um) in y, so that its M4
# pins lie on tracks whichever way it is mirrored.
proc place_on_grid {inst x y orientation} {
  set x [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
  set y [expr {2.16 * round($y / 2.16)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Share the width left by the data macros
# The west margin carries the write pins beside the macro row down into the
# datapath band, the east margin the read pins, and each channel the
# facing pins of one pair.
set data_a [lmap k {0 1 2 3} {find_macro u_data_a$k}]
set data_b [lmap k {0 1 2 3} {find_macro u_data_b$k}]
lassign [size_of [lindex $data_a 0]] data_width data_height
# Backs of neighbouring pairs stand two sites apart, since their M4 shapes
# break the spacing rule when the macros abut.
set back_gap 0.108
set spare [expr {$core_right - $core_left - 8 * $data_width - 3 * $back_gap}]
if {$spare < 40.0} {
  error [format "the core leaves %.1f um beside the data macros, under the 40 um that margins and channels need" $spare]
}
set west_margin [expr {$::env(BANK_WEST_SHARE) * $spare}]
set east_margin [expr {$::env(BANK_EAST_SHARE) * $spare}]
set channel [expr {(1.0 - $::env(BANK_WEST_SHARE) - $::env(BANK_EAST_SHARE)) / 4.0 * $spare}]
puts [format "Bank macros: west margin %.2f, channels %.2f, east margin %.2f um" $west_margin $channel $east_margin]

# Data row along the outer (north) edge
# A k is mirrored so that its pins face those of B k across channel k. The
# two share the write word k and their read words meet there.
set row_y [expr {2.16 * floor(($core_top - $data_height) / 2.16)}]
set x [expr {$core_left + $west_margin}]
foreach a $data_a b $data_b {
  place_on_grid $a $x $row_y MY
  set x [expr {$x + $data_width + $channel}]
  place_on_grid $b $x $row_y R0
  set x [expr {$x + $data_width + $back_gap}]
}

# Check bits and link and free memories at the control corner
# The check macros of the two halves face each other like the data pairs,
# and so do the two register files, west of the east margin.
set check_a [find_macro u_check_a]
set check_b [find_macro u_check_b]
set link [find_macro u_link_ram]
set free [find_macro u_free_ram]
lassign [size_of $check_a] check_width check_height
lassign [size_of $link] file_width file_height
set corner_channel 5.022
set x [expr {$core_right - $east_margin - 2 * $file_width - 2 * $check_width - 2 * $corner_channel}]
# Leave three rows of 2.16 um under the corner, because the control pins on
# the south edge below it escape west and east along that strip.
set corner_y [expr {2.16 * ceil($core_bottom / 2.16) + 3 * 2.16}]
place_on_grid $check_a $x $corner_y MY
set x [expr {$x + $check_width + $corner_channel}]
place_on_grid $check_b $x $corner_y R0
set x [expr {$x + $check_width}]
place_on_grid $link $x $corner_y MY
set x [expr {$x + $file_width + $corner_channel}]
place_on_grid $free $x $corner_y R0

# Keep cells off the macros and out of the channels
# The halos of a facing pair meet in the middle of its channel, so rows are
# cut there and the channel holds no cell. Cells in a channel, wherever the
# placer put them, could reach a cell in the next channel only across the
# strip above the macro row, because the macros close M2 to M4 and M5 runs
# north to south: write-data drivers placed there overflowed that strip.
# Each channel then carries only the pins of its pair down to the band.
set halo [expr {int(2.0 * $dbu)}]
set data_side [expr {int(ceil($channel * $dbu / 2.0)) + 1}]
set corner_side [expr {int(ceil($corner_channel * $dbu / 2.0)) + 1}]
set north [expr {[$core yMax] - [[[lindex $data_a 0] getBBox] yMax]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set left $halo
  set right $halo
  set top $halo
  if {$inst in $data_a} {
    set right $data_side
    set top [expr {max($halo, $north)}]
  } elseif {$inst in $data_b} {
    set left $data_side
    set top [expr {max($halo, $north)}]
  } elseif {$inst eq $check_a || $inst eq $link} {
    set right $corner_side
  } elseif {$inst eq $check_b || $inst eq $free} {
    set left $corner_side
  }
  odb::dbBox_create $inst $left $halo $right $top
}


# Keep M5 clear along the pin edges
# The top reaches the M4 pins of the west and east edges with vias from M5
# right above them, as its channels are too narrow for every pin to be
# entered on M4. The bank leaves the outermost M5 tracks to the top. The
# abstract does not carry these obstructions, so that the top sees the
# strip open.
set pin_clearance [expr {int($::env(PIN_EDGE_CLEARANCE) * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
set die [$block getDieArea]
odb::dbObstruction_create $block $m5 [$die xMin] [$die yMin] [expr {[$die xMin] + $pin_clearance}] [$die yMax]
odb::dbObstruction_create $block $m5 [expr {[$die xMax] - $pin_clearance}] [$die yMin] [$die xMax] [$die yMax]
puts [format "Bank macros: M5 kept clear %.2f um along the west and east pin edges" $::env(PIN_EDGE_CLEARANCE)]
