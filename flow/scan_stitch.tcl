# Scan chain stitching

# Split the core into one vertical strip per chain, each holding as many
# scan flops as the others. A chain climbs the western half of its strip
# band by band and comes back down the eastern half, so that both its ends
# lie at the south edge, where the scan pins are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_height [expr {int(10.0 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]

# Find the scan ports
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set chains $chain in $bterm
  } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    dict set chains $chain out $bterm
  }
}
set chain_count [dict size $chains]
set length [expr {int(ceil(double([llength $flops]) / $chain_count))}]

# Order one strip: up the western half, down the eastern half
proc chain_order {strip band_height bottom} {
  set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
  set up {}
  set down {}
  foreach entry $strip {
    lassign $entry x y inst
    set band [expr {($y - $bottom) / $band_height}]
    if {$x < $middle} {
      lappend up [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    } else {
      lappend down [list $band [expr {$band % 2 ? $x : -$x}] $inst]
    }
  }
  set up [lsort -integer -index 0 [lsort -integer -index 1 $up]]
  set down [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]]
  lmap entry [concat $up $down] {lindex $entry 2}
}

# The net that an input port drives, past its port buffer
proc scan_source {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { return [$out getNet] }
      }
    }
  }
  return $net
}

# Connect an output port, or the port buffer in front of it, to a net.
# The tie cell that held the port low in the RTL goes once it drives nothing.
proc drive_scan_port {bterm net} {
  set port_net [$bterm getNet]
  set load $bterm
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set load [$inst findITerm A]
    }
  }
  set old_net [expr {$load eq $bterm ? $port_net : [$load getNet]}]
  $load connect $net

  # Keep the port buffer through repair
  # The chain's last flop often drives logic too, and repair otherwise
  # merged the port buffer into its own buffering, which left scan_out[1]
  # of the bank on logic with no buffer between.
  if {$load ne $bterm} {
    [$load getInst] setDoNotTouch 1
  }
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
}

# Stitch
set made 0
dict for {chain ports} $chains {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set members [chain_order $strip $band_height [$core yMin]]
  if {![llength $members]} continue
  set source [scan_source [dict get $ports in]]
  foreach inst $members {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${chain}_[incr made]"]
      [$inst findITerm QN] connect $source
    }
  }
  drive_scan_port [dict get $ports out] $source
  puts "Scan chain $chain: [llength $members] flops"
}
