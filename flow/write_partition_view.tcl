# Partition view of one corner

# Read the routed partition and one corner's libraries
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(DATABASE)

# Time it from its own constraints, without the drivers of the slow library,
# with the clock tree's latencies and the extracted wires
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)

# Write the timing view, and the abstract once
write_timing_model -library_name $env(LEVEL)_$env(CORNER) $env(LIB_OUT)
# Leave the M5 strips along the pin edges open in the abstract, since the
# top routes there. They hold no wire of the partition.
if {$env(LEF_OUT) ne ""} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu 2.0]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5" && [$box getDX] <= $reach && [$box getDY] == [$die dy]
        && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $env(LEF_OUT)
}
