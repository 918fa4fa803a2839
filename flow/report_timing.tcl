# Timing of a saved stage

# Read both corners, the database and the constraints
define_corners slow fast
foreach lib $env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $env(DATABASE)

# Read the constraints, with the tree's latencies once it is built
if {[info exists env(CLOCKS)] && $env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $env(RC_SETTINGS)

# Read the extracted wires, or estimate them from the placement
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
  read_spef -corner slow $env(SPEF)
  read_spef -corner fast $env(SPEF)
} else {
  estimate_parasitics -placement
}

# Report setup at SS and hold at FF
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Stage %s: %d cells, %.1f um2 of cells" [file rootname [file tail $env(DATABASE)]] $cells $area]
puts [format "setup WNS %.1f ps, TNS %.1f ps (slow)" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "hold WNS %.1f ps, TNS %.1f ps (fast)" [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 6 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
