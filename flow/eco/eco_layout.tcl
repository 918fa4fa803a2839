# Functional ECO on a routed layout

# Read the routed layout at both corners
define_corners slow fast
foreach lef $env(LEFS) {
  read_lef $lef
}
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $env(START)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $env(RC_SETTINGS)
source $env(FASTROUTE_TCL)
source $env(LAYOUT_HOOKS)
set_dont_use $env(DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set fillers [split $env(FILL_CELLS)]

# Note the master and place of every cell, fillers and taps aside
proc counted {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
    && [$master getName] ni $::fillers}
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[counted [$inst getMaster]]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

# Time the routed layout as it stands
# The SDC picks the ports' reference register at the mean clock arrival when it
# is read, so it is read again on the extracted wires, and they once more after
# it, since a load that it sets is timed wrongly until then.
layout_extract_for_timing $env(RCX_RULES)
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
layout_extract_for_timing $env(RCX_RULES)
puts [format "eco: start, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Open an incremental global route, which reroutes every net that the
# edits below change
global_route -start_incremental

# Apply the netlist edits
set new_cells {}
set new_registers {}
set patched_pins {}
set removed 0
set edits [open $env(EDITS)]
while {[gets $edits line] >= 0} {
  set words [split $line " "]
  lassign $words action first second third
  switch $action {
    net {
      odb::dbNet_create $block $first
    }
    cell {
      lappend new_cells [odb::dbInst_create $block [$db findMaster $second] $first]
    }
    register {
      set register [odb::dbInst_create $block [$db findMaster $second] $first]
      lappend new_registers [list $register $third [lrange $words 4 end]]
    }
    connect {
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "no net $third"
      }
      [[$block findInst $first] findITerm $second] connect $net
      lappend patched_pins "$first/$second"
    }
    disconnect {
      [[$block findInst $first] findITerm $second] disconnect
    }
    port {
      set bterm [$block findBTerm $first]
      $bterm disconnect
      $bterm connect [$block findNet $second]
    }
    remove {
      set inst [$block findInst $first]
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits
puts "eco: [llength $new_cells] cells and [llength $new_registers] registers added, $removed cells removed"

# Walk a clock pin up through buffers to the port or gate that drives it
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
      return "pin [$inst getName] [[$driver getMTerm] getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan input that a flop's output feeds directly, if any
proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# Aim each new cell at the centre of the placed cells and aims that it
# connects to
# With ECO_AIM = loads, a new cell aims at the centre of what its output
# drives, and only a cell whose output reaches nothing placed or aimed yet
# aims at all that it connects to. A chain of new cells from a far driver then
# gathers beside its loads, behind one long wire from the driver, where aims
# at every connection strung it out along that wire: ECO B's chain of four
# cells from the queue manager's pin to the arbiter spread over 65 um, each a
# small cell on its own stretch of wire, and missed setup by 351 ps once
# routed (eco-b-6).
proc aim {cells targets fixed} {
  set loads_only [expr {[info exists ::env(ECO_AIM)] && $::env(ECO_AIM) eq "loads"}]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set name [$inst getName]
      if {[dict exists $fixed $name]} {
        dict set targets $name [dict get $fixed $name]
        continue
      }
      set found 0
      if {$loads_only} {
        lassign [aim_at $inst $targets 1] found x y
      }
      if {!$found} {
        lassign [aim_at $inst $targets 0] found x y
      }
      if {$found} {
        dict set targets $name [list $x $y]
      }
    }
  }
  return $targets
}

# {count x y}: the centre of the placed cells and aims on the cell's nets, or
# on its output nets alone
proc aim_at {inst targets outputs_only} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$outputs_only && ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $targets [$neighbour getName]]} {
        lassign [dict get $targets [$neighbour getName]] px py
      } elseif {[$neighbour isPlaced]} {
        lassign [center $neighbour] px py
      } else {
        continue
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {!$count} {
    return {0 0 0}
  }
  return [list $count [expr {$x / $count}] [expr {$y / $count}]]
}

set registers [lmap entry $new_registers {lindex $entry 0}]
set targets [aim [concat $new_cells $registers] {} {}]

# Hang each new register on the leaf net of the nearest flop with the same
# clock root, and put it into that flop's scan chain behind it
set fixed {}
foreach entry $new_registers {
  lassign $entry register clock_pin root
  lassign [dict get $targets [$register getName]] x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $register} continue
    lassign [center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root [$inst findITerm CLK]] ne $root} continue
    # A flop behind a buffer that ECO_CLOCK_AVOID names takes a deliberately
    # later clock, which the new register must not share
    if {[info exists ::env(ECO_CLOCK_AVOID)] && $::env(ECO_CLOCK_AVOID) ne ""} {
      set leaf_driver ""
      foreach other [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set leaf_driver [[$other getInst] getName]
        }
      }
      if {[string match $::env(ECO_CLOCK_AVOID) $leaf_driver]} continue
    }
    if {[scan_successor $inst] eq ""} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no flop on clock root $root for [$register getName]"
  }
  set successor [scan_successor $best]
  [$register findITerm $clock_pin] connect [[$best findITerm CLK] getNet]
  [$register findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_net [[$best findITerm QN] getNet]
  $successor disconnect
  $successor connect [[$register findITerm QN] getNet]
  [$register findITerm SI] connect $chain_net
  dict set fixed [$register getName] [center $best]
  puts "eco: register [$register getName] on [[[$best findITerm CLK] getNet] getName], scan behind [$best getName]"
}
set new_cells [concat $new_cells $registers]
set targets [aim $new_cells $targets $fixed]

# Index the rows and what stands in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set site_width [[lindex [lindex $rows 0] 4] getWidth]
set row_height [[lindex [lindex $rows 0] 4] getHeight]
array set row_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}

# Put each new cell into the nearest gap that only fillers take up, with a
# margin for the padding of its neighbours, and take those fillers out
set margin [expr {$env(PAD_SITES) * $site_width}]
set filler_removed 0
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $targets $name]} {
    error "no place for $name"
  }
  lassign [dict get $targets $name] tx ty
  set width [[$inst getMaster] getWidth]
  set need [expr {$width + 2 * $margin}]
  set best ""
  set best_cost 0
  foreach row $rows {
    lassign $row ry rx0 rx1 orient
    set dy [expr {abs($ry + $row_height / 2 - $ty)}]
    if {$best ne "" && $dy >= $best_cost} continue
    set occupied {}
    if {[info exists row_cells($ry)]} {
      foreach item $row_cells($ry) {
        lassign $item x0 x1 other
        if {$x1 > $rx0 && $x0 < $rx1 && [lsearch -exact $fillers [[$other getMaster] getName]] < 0} {
          lappend occupied [list $x0 $x1]
        }
      }
    }
    set occupied [lsort -integer -index 0 $occupied]
    lappend occupied [list $rx1 $rx1]
    set start $rx0
    foreach span $occupied {
      lassign $span x0 x1
      if {$x0 - $start >= $need} {
        set x [expr {max($start + $margin, min($tx - $width / 2, $x0 - $margin - $width))}]
        set x [expr {$rx0 + (($x - $rx0 + $site_width - 1) / $site_width) * $site_width}]
        if {$x + $width + $margin <= $x0} {
          set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $x $ry $orient]
            set best_cost $cost
          }
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  if {$best eq ""} {
    error "no gap for $name"
  }
  lassign $best x y orient
  set kept {}
  foreach item $row_cells($y) {
    lassign $item x0 x1 other
    if {$x0 < $x + $width + $margin && $x1 > $x - $margin} {
      odb::dbInst_destroy $other
      incr filler_removed
    } else {
      lappend kept $item
    }
  }
  set row_cells($y) [lappend kept [list $x [expr {$x + $width}] $inst]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $new_cells] cells placed, $filler_removed fillers taken out"

# Legalize the new cells alone
proc legalize {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $movable [$inst getName]] || ![$inst isPlaced]} continue
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  check_placement -verbose
}
set movable {}
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
legalize $movable

# Worst setup and hold slack on the pins that the patch connected
proc patch_pins {} {
  set pins {}
  foreach name $::patched_pins {
    lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pins
}

proc report_slack {stage} {
  set setup 1e9
  set hold 1e9
  foreach pin [patch_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
  }
  puts [format "eco: %s, setup WNS %.1f ps (slow), hold WNS %.1f ps (fast); through the patch %.1f ps and %.1f ps" \
    $stage [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] $setup $hold]
  return $setup
}

# Nets over the slew limit, with the limit of their worst pin
proc slew_violators {} {
  set nets {}
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net] || $limit < [dict get $nets $net]} {
      dict set nets $net $limit
    }
  }
  return $nets
}

# Worst slew on the pins of a net
proc net_slew {name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Stronger cells of the same function and flavour as a master, weakest first,
# leaving out the cells that the layout may not use
proc stronger_masters {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(.)$} [$master getName] -> function flavour]} {
    return {}
  }
  set found {}
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name]
          || [$other getWidth] <= [$master getWidth]} continue
      set barred 0
      foreach pattern $::env(DONT_USE) {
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

# Give a net over the slew limit the weakest stronger driver that brings it
# below the limit less the slew margin, or the strongest, when that driver is
# open to the repair
proc repair_slew_net {name limit sizable} {
  set target [expr {$limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {[llength $driver] != 1 || [get_property $driver is_port]} {
    puts "eco: net $name over the slew limit has no cell driver to size"
    return
  }
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  if {![dict exists $sizable [$inst getName]]} {
    puts "eco: net $name over the slew limit, its driver [$inst getName] is held"
    return
  }
  set before [net_slew $name]
  set from [[$inst getMaster] getName]
  foreach candidate [stronger_masters [$inst getMaster]] {
    replace_cell $cell $candidate
    if {[net_slew $name] <= $target} break
  }
  puts [format "eco: net %s, %.1f ps at %s, %.1f ps at %s (target %.1f ps)" $name $before $from \
    [net_slew $name] [[$inst getMaster] getName] $target]
}

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
layout_extract_for_timing $env(RCX_RULES)
set patch_setup [report_slack routed]

# A new cell's input can join an existing net far from its driver. ECO B's
# layout of commit ddeefbe joined eco_cell_90/B1 to the net of a NAND2x1,
# which read 359 ps at the slow corner here and 339.5 ps in sign-off,
# against 320 ps (signoff-eco-7), so the nets over the limit are repaired
# with the setup below.
set slew_nets [slew_violators]
puts "eco: [dict size $slew_nets] nets over the slew limit after routing"

# Repair setup where the patch is short of it, and slew
# Only the new cells, the cells that drive them and the combinational cells of
# the paths that miss setup may be sized or buffered. Every other cell is held,
# and only the changed cells are legalized and their nets routed again.
set sizable {}
foreach inst $new_cells {
  dict set sizable [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set sizable [[$other getInst] getName] 1
      }
    }
  }
}
set near $sizable
if {$patch_setup < $env(SETUP_MARGIN) || [dict size $slew_nets] > 0} {
  if {$patch_setup < $env(SETUP_MARGIN)} {
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 50 -slack_max 0] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isSequential] && ![$inst isDoNotTouch]} {
          dict set sizable [$inst getName] 1
        }
      }
    }
  }
  puts "eco: [dict size $sizable] cells open to the repair"

  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $sizable [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set masters {}
  dict for {name _} $sizable {
    dict set masters $name [[[$block findInst $name] getMaster] getName]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  dict for {net limit} $slew_nets {
    repair_slew_net $net $limit $sizable
  }
  if {$patch_setup < $env(SETUP_MARGIN)} {
    repair_timing -setup -sequence "size vt_swap swap" -skip_last_gasp -setup_margin $env(SETUP_MARGIN)

    # Buffer only the nets of the new cells and of their drivers
    # Every buffer counts against the ECO's budget of added cells. Buffering
    # the whole paths that miss added 877 buffers to ECO B (run eco-b-2).
    set wide {}
    dict for {name _} $sizable {
      if {[dict exists $near $name]} continue
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend wide $inst
      }
    }
    repair_timing -setup -sequence "size vt_swap buffer swap" -skip_last_gasp -setup_margin $env(SETUP_MARGIN)
    foreach inst $wide {
      $inst setDoNotTouch 0
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set resized $movable
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set resized [$inst getName] 1
      puts "eco: [$inst getName] added as [[$inst getMaster] getName]"
    }
  }
  dict for {name master} $masters {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
      dict set resized $name 1
      puts "eco: $name resized from $master to [[[$block findInst $name] getMaster] getName]"
    }
  }

  # Clear the fillers so that grown cells and buffers find room beside them
  remove_fillers
  legalize $resized
  global_route -end_incremental
  detailed_route -output_drc $env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
  layout_extract_for_timing $env(RCX_RULES)
  report_slack sized
  puts "eco: [dict size [slew_violators]] nets over the slew limit after the repair"
}
check_antennas

# Fill the rows again
filler_placement $fillers
check_placement

# Tie the supply pins of every cell that came after the power grid
# The database keeps the grid's global connection rules, but only this
# command applies them. Without it the added cells' supply pins were on no
# net: 78 of ECO A and 96 of ECO B (sign-off's grid check).
global_connect

# Count the changes against the routed layout
set added 0
set resized_count 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {![counted [$inst getMaster]]} continue
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  incr kept
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized_count
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
puts [format "eco: %d cells added, %d removed, %d resized, %d moved" \
  $added [expr {[dict size $start_cells] - $kept}] $resized_count $moved]

# Write the layout and netlist
# These come ahead of the extraction for the SPEF, as in the top's final
# stage, since that extraction drops the router's metal patches.
write_db $env(OUT_DIR)/6_final.odb
write_def $env(OUT_DIR)/eco.def
write_verilog -remove_cells $env(NETLIST_REMOVE) $env(OUT_DIR)/final.v

# Extract the wires for the SPEF, with their coupling as the base's final
# views hold it, and time the layout on that SPEF at each corner
layout_extract_for_spef $env(RCX_RULES)
write_spef $env(OUT_DIR)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $env(OUT_DIR)/final.spef
}

# Report the size and timing of the layout
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "eco: final, %d cells, %.1f um2 of cells, setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast)" \
  $cells $area [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $env(OUT_DIR)/final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $env(OUT_DIR)/final_paths.txt
report_checks -path_delay max -corner slow -through [patch_pins] -digits 1 > $env(OUT_DIR)/patch_paths.txt
report_checks -path_delay min -corner fast -through [patch_pins] -digits 1 >> $env(OUT_DIR)/patch_paths.txt
