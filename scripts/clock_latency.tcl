# Clock insertion delay and skew

source [file join [file dirname [info script]] read_hierarchy.tcl]

# Take the derates off, so that the figures are the tree's nominal delays
# from the clock ports at this corner
unset_timing_derate

# Group the sinks by clock and by level
# A sink belongs to the partition instance at the head of its name, or to
# the top. Macro clock pins count apart from the flops.
set levels {}
foreach {path spef} $env(SPEFS) {
  if {$path ne "."} {
    lappend levels $path
  }
}
proc level_of {name} {
  global levels
  foreach level $levels {
    if {[string first "$level/" $name] == 0} {
      return $level
    }
  }
  return $::env(TOP)
}

set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || $arrival eq "" || [string is alpha $arrival]} {
    lappend unclocked $name
    continue
  }
  set kind [expr {[info exists macro_cells([get_property [get_cells -of_objects $pin] ref_name])] ? "macros" : "flops"}]
  foreach clock $clocks {
    lappend sinks([get_name $clock],[level_of $name],$kind) $arrival
    lappend sinks([get_name $clock],all,$kind) $arrival
    lappend sinks([get_name $clock],all,all) $arrival
  }
}

# Report each clock
proc describe {times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%6d sinks, insertion delay %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
    [llength $times] $least $most $mean [expr {$most - $least}]]
}

puts "\nClock arrival at $env(CORNER), $env(TOP), from the clock ports"
set rows {}
foreach level [concat $env(TOP) $levels] {
  lappend rows $level flops $level macros
}
if {[llength $levels]} {
  lappend rows all flops all macros all all
} else {
  lappend rows all all
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {level kind} $rows {
    if {[info exists sinks($clock,$level,$kind)]} {
      puts [format "clock %-8s %-5s %-9s %-6s %s" $clock $env(CORNER) [expr {$level eq "all" ? "whole" : $level}] \
        $kind [describe $sinks($clock,$level,$kind)]]
    }
  }
}

# Fail on sinks that no propagated clock reaches
if {[llength $unclocked]} {
  puts "clock $env(TOP) $env(CORNER): FAIL, [llength $unclocked] register or macro clock pins without a clock, among them [lrange $unclocked 0 4]"
  exit 1
}
puts "clock $env(TOP) $env(CORNER): PASS, every register and macro clock pin has a propagated clock"
