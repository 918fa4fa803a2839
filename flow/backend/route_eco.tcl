# Timing repair on the routed layout

source $::env(LAYOUT_HOOKS)

# Time the routed wires
# Setup is judged at SS and hold at FF on extracted parasitics, as sign-off
# judges them. Global routing estimated a few ps better than extraction, so
# the last endpoints are repaired here and their nets routed again.
set_propagated_clock [all_clocks]
layout_extract_for_timing $::env(RCX_RULES)
puts [format "route_eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair only where the routed slack is short
# Cells that repair adds are legalized, and the nets they touch are routed
# again from what is left of their wires. A resized cell keeps its footprint,
# because hold repair resized 1,034 of the bank's routed cells otherwise, and
# their wires no longer met their pins (376 violations).
# Leave the macros' nets as routed
# Their pins stand in narrow slots beside the macros' supply bars. Nets of the
# bank's link memory that this repair changed were routed again into those
# slots and shorted the bars (376 violations).
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# Find ports that share their net with logic
# Repair can merge a port buffer into its own buffering. The bank's scan_out[1]
# then sat on the net of its chain's last flop, which also feeds logic, and
# eight of its inputs drove flops or gates directly.
set block [ord::get_db_block]
set shared_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set terms [$net getITerms]
  if {[$bterm getIoType] eq "OUTPUT" && [llength $terms] > 1} {
    lappend shared_ports $bterm
  } elseif {[$bterm getIoType] eq "INPUT"} {
    foreach term $terms {
      if {![regexp {^(BUF|HB|INV)} [[[$term getInst] getMaster] getName]]} {
        lappend shared_ports $bterm
        break
      }
    }
  }
}
puts "route_eco: [llength $shared_ports] ports share their net with logic"

# Find nets over the slew target on the routed wires
# The placement repair keeps slews SLEW_MARGIN percent under the kit's 320 ps at SS, but sign-off
# read 23 scan-enable pins of the bank up to 381.5 ps (bank-trial-2), a tree that the repair and
# this stage's timer both see as constant. So a net whose extracted slew, without the constants,
# passes the same target gets a stronger driver here.
set slew_limit 320.0
set slew_target [expr {$slew_limit * (1.0 - [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}] / 100.0)}]
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
# The constraints' constants stop the slews on scan_en's tree, which sign-off still judges, so the
# slews are read without them, and the constants come back after the repair below.
set constants {}
set sdc [open $::env(LEVEL_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
    lappend constants $port $value
    unset_case_analysis [get_ports $port]
  }
}
close $sdc
set slow_nets {}
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || [get_property $driver is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
    continue
  }
  if {[net_slew $net] > $slew_target} {
    lappend slow_nets [get_full_name $net]
  }
}
puts [format "route_eco: %d nets over the slew target of %.0f ps" [llength $slow_nets] $slew_target]

# Stronger cells of the same function and flavour, weakest first, leaving out the cells that the
# layout may not use
proc stronger_masters {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(.)$} [$master getName] -> function flavour]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name] || [$other getWidth] <= [$master getWidth]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend found [list [$other getWidth] $name]
      }
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

if {!$::env(ROUTE_ECO) || [llength $slow_nets] == 0} {
  foreach {port value} $constants {
    set_case_analysis $value [get_ports $port]
  }
}
if {$::env(ROUTE_ECO) && ([llength $shared_ports] || [llength $slow_nets] || [sta::worst_slack -max] < $::env(ROUTE_ECO_SETUP_MARGIN) || [sta::worst_slack -min] < $::env(ROUTE_ECO_HOLD_MARGIN))} {
  global_route -start_incremental

  # Give each slow net the weakest stronger driver that brings it under the target, or the
  # strongest, and route it again
  set block [ord::get_db_block]
  foreach name $slow_nets {
    set net [get_nets $name]
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set inst [sta::sta_to_db_inst $cell]
    set before [net_slew $net]
    set from [[$inst getMaster] getName]
    foreach candidate [stronger_masters [$inst getMaster]] {
      replace_cell $cell $candidate
      if {[net_slew $net] <= $slew_target} {
        break
      }
    }
    puts [format "route_eco: net %s, %.1f ps at %s, %.1f ps at %s" $name $before $from [net_slew $net] \
      [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
      set wire_net [$term getNet]
      if {$wire_net ne "NULL" && [$wire_net getSigType] eq "SIGNAL" && [$wire_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$wire_net getWire]
      }
    }
  }
  foreach {port value} $constants {
    set_case_analysis $value [get_ports $port]
  }

  # Give each such port a buffer of its own beside its pin
  # An input's buffer drives the wire to the flops that the port drove. In the
  # bank that wire is long, and a BUFx2 there missed setup by 12.1 ps at SS
  # (bank-final-13): the level names a stronger cell for its inputs.
  foreach bterm $shared_ports {
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set master $::env(ROUTE_ECO_INPUT_BUFFER)
    } else {
      set master BUFx2_ASAP7_75t_R
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_port_buffer]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set inner [odb::dbNet_create $block ${name}_port]
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      # The port keeps its own net, since the netlist names that net after it
      set inner [odb::dbNet_create $block ${name}_buffered]
      foreach term [$net getITerms] {
        $term connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -match_cell_footprint
  repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -match_cell_footprint

  # Take back setup that the hold buffers cost, by sizing alone
  # With buffers allowed, this pass took on 412 endpoints of the bank and its
  # new cells left 377 violations after detailed routing.
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -sequence size -match_cell_footprint
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  layout_extract_for_timing $::env(RCX_RULES)
  puts [format "route_eco: repaired, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
