# Floorplan and scan check

# Targets by level
# Pin sides are given as patterns, and a pin must match exactly one side.
# Orientations are those of the placed macros, R0 upright and MY flipped.
set targets {
  mmu_bank {
    utilization 46.0
    pins {
      west {wr_*}
      east {rd_*}
      south {rc_* lr_* lw0_* lw1_* ft0_* ft1_* fq0_* fq1_* alloc_* free_a* free_b* init_done lwq_hold
             clk rst_n scan_en test_mode scan_in* scan_out*}
    }
    macros {
      u_data_a? MY u_data_b? R0 u_check_a MY u_check_b R0 u_link_ram MY u_free_ram R0
    }
    row {north u_data_a0 u_data_b0 u_data_a1 u_data_b1 u_data_a2 u_data_b2 u_data_a3 u_data_b3}
  }
  mmu_qm {
    utilization 48.0
    pins {
      east {deq0_* deq1_* qstat_nonempty*}
      north {lk0_* lk1_* gr0_* gr1_* dr_*}
      west {alloc_* lr_* lwq_hold* lw0_* lw1_* fq0_* fq1_* free_a* free_b* desc0_* desc1_*}
      south {clk rst_n scan_en test_mode scan_in* scan_out* core_ready credit_stall cfg_* qm_hold ev_*
             free_total* reserved_total*}
    }
    macros {
      u_copy0 MY u_copy1 R0 u_copy2 MY u_copy3 R0
    }
    row {north u_copy0 u_copy1 u_copy2 u_copy3}
  }
}

set failures 0
proc check {what ok detail} {
  global failures
  if {$ok} {
    puts [format "  pass  %-34s %s" $what $detail]
  } else {
    puts [format "  FAIL  %-34s %s" $what $detail]
    incr failures
  }
}

# Read the layout
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {![dict exists $targets $level]} {
  error "no floorplan targets for $level"
}
set target [dict get $targets $level]
puts "Floorplan check of $level ($env(DEF))"

# Utilization at the floorplan
set report [open $env(UTILIZATION_REPORT)]
regexp {utilization ([\d.]+)} [read $report] -> utilization
close $report
set wanted [dict get $target utilization]
check "utilization at the floorplan" [expr {abs($utilization - $wanted) <= 0.5}] \
  [format "%.2f %% (target %.1f %%)" $utilization $wanted]

# Macro keep-outs, placement and orientation
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {([^./]+)[./]u_macro$} [$inst getName] -> wrapper
    dict set macros $wrapper $inst
  }
}
set no_halo {}
set loose {}
set outside {}
foreach {wrapper inst} $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 1 * $dbu || [$halo yMin] < 1 * $dbu || [$halo xMax] < 1 * $dbu || [$halo yMax] < 1 * $dbu} {
    lappend no_halo $wrapper
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose $wrapper
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $wrapper
  }
}
check "macro keep-outs" [expr {[dict size $macros] > 0 && ![llength $no_halo]}] \
  "[dict size $macros] macros with a halo of 1 um or more[expr {[llength $no_halo] ? ", none on $no_halo" : ""}]"
check "macros fixed inside the core" [expr {![llength $loose] && ![llength $outside]}] \
  "[expr {[llength $loose] ? "not fixed: $loose " : ""}][expr {[llength $outside] ? "outside: $outside" : "all inside"}]"

set wrong {}
set matched 0
foreach {pattern orientation} [dict get $target macros] {
  foreach {wrapper inst} $macros {
    if {[string match $pattern $wrapper]} {
      incr matched
      if {[$inst getOrient] ne $orientation} {
        lappend wrong "$wrapper [$inst getOrient]"
      }
    }
  }
}
check "macro orientation" [expr {$matched == [dict size $macros] && ![llength $wrong]}] \
  [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "$matched macros as planned"}]

# Macro row along the outer edge, in order from the west
set row [dict get $target row]
set edge [lindex $row 0]
set order {}
set tops {}
foreach wrapper [lrange $row 1 end] {
  if {![dict exists $macros $wrapper]} {
    lappend order "$wrapper missing"
    continue
  }
  set box [[dict get $macros $wrapper] getBBox]
  lappend order [list [$box xMin] $wrapper]
  lappend tops [expr {double([$core yMax] - [$box yMax]) / $dbu}]
}
set sorted [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
set gap [tcl::mathfunc::max {*}$tops]
check "macro row on the $edge edge" [expr {$sorted eq [lrange $row 1 end] && $gap < 2.2}] \
  [format "order %s, at most %.2f um below the core edge" [expr {$sorted eq [lrange $row 1 end] ? "as planned" : "$sorted"}] $gap]

# Pin sides
set die [$block getDieArea]
set misplaced {}
set unmatched {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set planned {}
  dict for {wanted patterns} [dict get $target pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend planned $wanted
      }
    }
  }
  if {[llength $planned] != 1} {
    lappend unmatched $name
  } elseif {$side ne $planned} {
    lappend misplaced "$name on $side"
  }
  dict incr counts $side
}
check "pin sides" [expr {![llength $misplaced] && ![llength $unmatched]}] \
  [expr {[llength $misplaced] || [llength $unmatched] ? "[lrange $misplaced 0 4] [lrange $unmatched 0 4]" : $counts}]

# Routing layers
set top_layer [[$block getTech] findLayer $env(MAX_ROUTING_LAYER)]
set limit [$top_layer getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high [$net getName]
      }
    }
  }
}
check "routing layers" [expr {$env(MAX_ROUTING_LAYER) eq "M5" && ![llength $high]}] \
  "flow's top layer $env(MAX_ROUTING_LAYER), pins and grid[expr {[llength $high] ? " above it: [lsort -unique $high]" : " at M5 or below"}]"

# Scan flops
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {![string match ICG* $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
check "scan flops swapped" [expr {[llength $scan_flops] && ![llength $plain]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"

# Follow a net back through buffers to where it starts
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "nothing" : "[$driver getName]"}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return nothing
}

set off_enable 0
foreach inst $scan_flops {
  if {[net_source [[$inst findITerm SE] getNet]] ne "port scan_en"} {
    incr off_enable
  }
}
check "scan enable" [expr {$off_enable == 0}] "$off_enable scan flops not on scan_en"

# Chains, once stitched
set stitched 0
set chains {}
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "  note  scan chains                        not stitched yet"
} else {
  set reached 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set length 0
    set net [$bterm getNet]
    set source [net_source $net]
    while {![string match "port *" $source] && $source ne "nothing"} {
      set flop [$block findInst $source]
      if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} break
      incr length
      set source [net_source [[$flop findITerm SI] getNet]]
    }
    lappend chains "$chain:$length[expr {$source eq "port scan_in\[$chain\]" ? "" : " from $source"}]"
    if {$source eq "port scan_in\[$chain\]"} {
      incr reached $length
    }
  }
  check "scan chains" [expr {$reached == [llength $scan_flops]}] \
    "[llength $scan_flops] flops, $reached on chains from scan_in to scan_out ([join $chains {, }])"
}

if {$failures} {
  puts "Floorplan check of $level: $failures failed"
  exit 1
}
puts "Floorplan check of $level: all passed"
