# Partition view of one corner

# Read the placed partition and one corner's libraries
foreach lib $env(LIBS) {
  read_liberty $lib
}
read_db $env(DATABASE)

# Time it from its own constraints, without the drivers of the slow library
read_sdc $env(SDC)
source $env(RC_SETTINGS)
estimate_parasitics -placement

# Write the timing view, and the abstract once
write_timing_model -library_name $env(LEVEL)_$env(CORNER) $env(LIB_OUT)
if {$env(LEF_OUT) ne ""} {
  write_abstract_lef $env(LEF_OUT)
}
