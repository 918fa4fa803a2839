# Hand-off views of one corner

# Read one corner's libraries and the final database
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(DATABASE)

# Check that every cell with signal pins has a timing view
# A cell without one would drop out of the timing model without an error.
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists seen($name)]} continue
  set seen($name) 1
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals && ![llength [get_lib_cells -quiet */$name]]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts "views: FAIL, $env(LEVEL) at $env(CORNER) has cells without a timing view: [lrange $untimed 0 9]"
  exit 1
}
puts "views: $env(LEVEL) at $env(CORNER), [array size seen] cell types, each with a timing view"

# Time it with the tree's latencies and the extracted wires
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
read_spef $env(SPEF)
puts [format "views: %s at %s, setup WNS %.1f ps, hold WNS %.1f ps" $env(LEVEL) $env(CORNER) \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing view, and the abstract once
write_timing_model -library_name $env(LEVEL)_$env(CORNER) $env(LIB_OUT)
puts "views: wrote $env(LIB_OUT)"
if {$env(LEF_OUT) ne ""} {
  write_abstract_lef $env(LEF_OUT)
  puts "views: wrote $env(LEF_OUT)"
}
