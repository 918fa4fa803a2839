# Pin placement procedures

# Spread pins evenly over one stretch of an edge, each on its own track.
# Pins on the west and east edges go on M4, those on the south and north
# edges on M5, the two layers that a partition shares with the top.
proc spread_pins {names side from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set count [llength $names]
  if {$side in {west east}} {
    set layer M4
    set size {0.240 0.024}
  } else {
    set layer M5
    set size {0.024 0.240}
  }
  set first [expr {int(ceil(($from - 0.012) / 0.048))}]
  set last [expr {int(floor(($to - 0.012) / 0.048))}]
  set step [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0}]
  if {$step < 1.0} {
    error "$count pins do not fit between $from and $to on the $side edge"
  }
  set index 0
  foreach name $names {
    set track [expr {0.012 + 0.048 * ($first + int(round($index * $step)))}]
    switch $side {
      west { set location [list 0.120 $track] }
      east { set location [list [expr {$die_width - 0.120}] $track] }
      south { set location [list $track 0.120] }
      north { set location [list $track [expr {$die_height - 0.120}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# List the bits of each bus from bit 0 up, and single-bit ports by name
proc port_bits {args} {
  set block [ord::get_db_block]
  set bits {}
  foreach bus $args {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend found [list $bit [$bterm getName]]
      } elseif {[$bterm getName] eq $bus} {
        lappend found [list 0 $bus]
      }
    }
    if {![llength $found]} {
      error "no port $bus"
    }
    lappend bits {*}[lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
  }
  return $bits
}

# Stop if a pin was left without a place
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      error "pin [$bterm getName] has no place"
    }
  }
}
