# Die outline and partition channels

# Read the top's layout
foreach file [concat $env(LEFS) $env(DEF)] {
  if {![file exists $file]} {
    puts "channels: FAIL, $file is missing"
    exit 2
  }
}
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
proc um {units} {
  return [ord::dbu_to_microns $units]
}
puts "channels: $env(DEF) ([clock format [file mtime $env(DEF)] -format {%Y-%m-%d %H:%M}])"

# Report the die
# The outline's aspect ratio is a goal of the sign-off, so it is printed
# here and not judged.
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "die: %.3f x %.3f um, %.1f um2, width to height %.3f" $width $height [expr {$width * $height}] [expr {$width / $height}]]

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $env(PARTITIONS)} {
    if {![$inst isPlaced]} {
      puts "channels: FAIL, [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    dict set partitions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "partition %-8s %-9s %8.3f %8.3f to %8.3f %8.3f um, %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
}
if {[dict size $partitions] < 2} {
  puts "channels: FAIL, [dict size $partitions] partitions of $env(PARTITIONS) found"
  exit 1
}

# Measure the channels
# Two partitions face each other across a channel where their spans overlap
# along one axis and no third partition stands in the gap between them.
# Axis 0 gives vertical channels (a gap in x), axis 1 horizontal ones.
proc gap {a b axis} {
  set low [lindex $a [expr {$axis + 2}]]
  set high [lindex $b $axis]
  return [list $low $high]
}
proc overlap {a b axis} {
  set other [expr {1 - $axis}]
  set low [expr {max([lindex $a $other], [lindex $b $other])}]
  set high [expr {min([lindex $a [expr {$other + 2}]], [lindex $b [expr {$other + 2}]])}]
  return [list $low $high]
}

set limit $env(CHANNEL_LIMIT)
set failures 0
set channels 0
set names [lsort [dict keys $partitions]]
foreach first $names {
  foreach second $names {
    if {$first eq $second} continue
    set a [dict get $partitions $first]
    set b [dict get $partitions $second]
    foreach axis {0 1} {
      lassign [overlap $a $b $axis] span_low span_high
      lassign [gap $a $b $axis] gap_low gap_high
      if {$span_high <= $span_low || $gap_high < $gap_low} continue
      if {[lindex $b $axis] < [lindex $a $axis]} continue
      set between 0
      foreach third $names {
        if {$third eq $first || $third eq $second} continue
        set c [dict get $partitions $third]
        set other [expr {1 - $axis}]
        if {[lindex $c $axis] < $gap_high && [lindex $c [expr {$axis + 2}]] > $gap_low
            && [lindex $c $other] < $span_high && [lindex $c [expr {$other + 2}]] > $span_low} {
          set between 1
        }
      }
      if {$between} continue
      incr channels
      set channel [um [expr {$gap_high - $gap_low}]]
      set verdict [expr {$channel <= $limit ? "pass" : "FAIL"}]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      puts [format "  %-4s %s channel %s to %s: %.3f um wide, %.1f um long" $verdict \
        [expr {$axis == 0 ? "vertical" : "horizontal"}] $first $second $channel [um [expr {$span_high - $span_low}]]]
    }
  }
}

# Fail on overlapping partitions
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    lassign [dict get $partitions $first] ax0 ay0 ax1 ay1
    lassign [dict get $partitions $second] bx0 by0 bx1 by1
    if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
      puts "  FAIL $first and $second overlap"
      incr failures
    }
  }
}

if {$channels == 0} {
  puts "channels: FAIL, no two partitions face each other"
  exit 1
}
if {$failures} {
  puts "channels: FAIL, $failures of $channels channels over $limit um or overlapping"
  exit 1
}
puts "channels: PASS, $channels channels at most $limit um"
