# Partition view of one corner

# Read the routed partition and one corner's libraries
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(DATABASE)

# Time it from its own constraints, without the drivers of the slow library,
# with the clock tree's latencies and the extracted wires
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# Keep the obstructions off the ends of the signal pins
# The abstract grows each layer's shapes until they merge, so a pin's own wire, which goes on
# into the partition from the pin's inner end, becomes obstruction right behind the pin, and so
# do the gaps beside it. A top wire that ends on the pin's inner end then has the obstruction
# inside its end-of-line keep-out (M4 and M5: 0.025 um ahead, 0.024 um to each side): sign-off's
# routing check found 226 such faults on top-final-3, and no other. A window over each pin's
# track, 0.15 um deeper into the partition than the pin and 0.08 um wider on each side, is taken
# out of the obstructions on the pin's layer. The obstructions are wide shapes, which need
# 0.072 um to a wire on M4 and M5: a window of 0.03 um left 179 such faults at the queue
# manager's edge (top-final-4), and one 0.1 um deep left one where the router ran a wire 35 nm
# past the pin (top-final-5). The windows are then filled again with the partition's own metal
# by pin_windows.py: the pin's wire as part of its port, other wires as exact obstructions. Left
# empty, they let the router lay other nets on the pins' wires: 6 shorts and 2 spacing faults in
# sign-off on top-final-16, which the router's own check, reading the abstract, could not see.
proc open_pin_ends {path width height} {
  set depth 0.15
  set side 0.08
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  # Signal pins' shapes, by layer
  set windows {}
  set in_pin 0
  set signal 0
  set layer ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line]} {
      set in_pin 1
      set signal 0
    } elseif {[regexp {^  END \S+} $line]} {
      set in_pin 0
    } elseif {$in_pin && [regexp {USE SIGNAL} $line]} {
      set signal 1
    } elseif {$in_pin && [regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_pin && $signal && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      # Open the window towards the partition's inside, from the edge that the pin touches
      if {$x0 <= 0.0} {
        set box [list [expr {$x0}] [expr {$y0 - $side}] [expr {$x1 + $depth}] [expr {$y1 + $side}]]
      } elseif {$x1 >= $width} {
        set box [list [expr {$x0 - $depth}] [expr {$y0 - $side}] [expr {$x1}] [expr {$y1 + $side}]]
      } elseif {$y0 <= 0.0} {
        set box [list [expr {$x0 - $side}] [expr {$y0}] [expr {$x1 + $side}] [expr {$y1 + $depth}]]
      } elseif {$y1 >= $height} {
        set box [list [expr {$x0 - $side}] [expr {$y0 - $depth}] [expr {$x1 + $side}] [expr {$y1}]]
      } else {
        continue
      }
      lappend windows $layer $box
    }
  }
  # Cut the windows out of the obstructions
  set out {}
  set in_obs 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      # Windows lie within half a micron of the outline
      if {$x0 > 0.5 && $y0 > 0.5 && $x1 < $width - 0.5 && $y1 < $height - 0.5} {
        lappend out $line
        continue
      }
      foreach {window_layer window} $windows {
        if {$window_layer ne $layer} {
          continue
        }
        lassign $window wx0 wy0 wx1 wy1
        set next {}
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$wx0 >= $px1 || $wx1 <= $px0 || $wy0 >= $py1 || $wy1 <= $py0} {
            lappend next $piece
            continue
          }
          incr cut
          # Keep what lies below, above, left and right of the window
          if {$wy0 > $py0} { lappend next [list $px0 $py0 $px1 $wy0] }
          if {$wy1 < $py1} { lappend next [list $px0 $wy1 $px1 $py1] }
          set ly0 [expr {max($py0, $wy0)}]
          set ly1 [expr {min($py1, $wy1)}]
          if {$wx0 > $px0} { lappend next [list $px0 $ly0 $wx0 $ly1] }
          if {$wx1 < $px1} { lappend next [list $wx1 $ly0 $px1 $ly1] }
        }
        set pieces $next
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 - $px0 > 1e-4 && $py1 - $py0 > 1e-4} {
          lappend out [format "%sRECT  %.4f %.4f %.4f %.4f ;" $indent $px0 $py0 $px1 $py1]
        }
      }
      continue
    }
    lappend out $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: [expr {[llength $windows] / 2}] pin windows, $cut obstruction shapes cut"
}

# Write the timing view, and the abstract once
write_timing_model -library_name $env(LEVEL)_$env(CORNER) $env(LIB_OUT)
# Leave the M5 strips along the pin edges open in the abstract, since the
# top routes there. They hold no wire of the partition.
if {$env(LEF_OUT) ne ""} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 2.0]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5" && [$box getDX] <= $reach && [$box getDY] == [$die dy]
        && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $env(LEF_OUT)
  open_pin_ends $env(LEF_OUT) [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]
}
