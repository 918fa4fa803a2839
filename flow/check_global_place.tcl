# Global placement check

set failures {}
proc fail {what} {
  global failures
  puts "FAIL: $what"
  lappend failures $what
}

foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(DATABASE)
set block [ord::get_db_block]

# Read the constraints, noting every query that finds nothing
# The queries are wrapped for this one reading, so that a name in the
# constraints that matches no object stops the check.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::plain_$query ::$query
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] constraint queries match nothing: [join [lrange $unmatched 0 4] {; }]"
} else {
  puts "Constraints: every query matches"
}

# Check that every endpoint is constrained and every clock defined
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops]} {
  fail "check_setup found unconstrained endpoints, missing delays or clocks"
} else {
  puts "Timing setup: clean"
}

# Legalize a copy of the placement and check it, macros included, then
# check that every supply pin is on its net and reaches the grid. These need
# one mode only.
if {$env(PLACEMENT_CHECKS)} {
  if {[catch {detailed_placement} message]} {
    fail "legalization stopped: $message"
  } elseif {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  } else {
    puts "Placement: legal"
  }

  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    fail "[llength $loose] supply pins on no supply net: [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid -net $net: $message"
    } else {
      puts "Supply $net: connected"
    }
  }
}

if {[llength $failures]} {
  puts "Global placement check ([file tail $env(SDC)]): [llength $failures] failed"
  exit 1
}
puts "Global placement check ([file tail $env(SDC)]): all passed"
