# Floorplan utilization

# Read the floorplan
foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(FLOORPLAN_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized netlist's instances by kind
# Utilization counts every instance, standard cells and macros, before scan
# flops, taps, the clock tree and repair change the netlist, so the
# instances come from the netlist and only the core from the floorplan.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set netlist [open $env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master_name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
close $netlist

# Divide by the core
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Report
set core_label [format "core %.2f x %.2f um" $core_width $core_height]
set report [join [list \
  [format "%-24s %8s %12s" "" count "area (um2)"] \
  [format "%-24s %8d %12.1f" "standard cells" $cells $cell_area] \
  [format "%-24s %8d %12.1f" macros $macros $macro_area] \
  [format "%-24s %8s %12.1f" $core_label "" $core_area] \
  [format "utilization %.2f %%" $utilization]] \n]
puts $report
if {[info exists env(REPORT)] && $env(REPORT) ne ""} {
  set out [open $env(REPORT) w]
  puts $out $report
  close $out
}
