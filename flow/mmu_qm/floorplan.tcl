# Queue manager die and core

# Measure the synthesized netlist
# Every instance counts, macros included, before scan, taps, clock tree and
# repair add theirs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size the core
set core_area [expr {$instance_area / $::env(FLOORPLAN_UTILIZATION)}]
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * ceil(sqrt($core_area * $::env(FLOORPLAN_ASPECT)) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]

# Leave four rows between die and core for the pin escapes
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Floorplan: instances %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $instance_area $core_width $core_height [expr {100.0 * $instance_area / $core_width / $core_height}]]
