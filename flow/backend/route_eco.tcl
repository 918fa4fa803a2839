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

if {$::env(ROUTE_ECO) && ([llength $shared_ports] || [sta::worst_slack -max] < $::env(ROUTE_ECO_SETUP_MARGIN) || [sta::worst_slack -min] < $::env(ROUTE_ECO_HOLD_MARGIN))} {
  global_route -start_incremental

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
