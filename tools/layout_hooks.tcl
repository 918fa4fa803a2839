# Router hooks of the layout scripts
# The scripts under flow/ keep to OpenROAD's commands and call the steps
# below by name, since the router (laypnr) takes options of its own for them.
# A team with another router rewrites these procedures alone. make passes
# this file's path in LAYOUT_HOOKS.

# Extract the routed wires and give them to the timer of this session
# laypnr hands an extraction to the timer only with -for_timing, or through
# a SPEF that is written and read back. Coupling is folded into ground
# capacitance, so a SPEF written after this holds no coupling.
proc layout_extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Extract the routed wires for a SPEF, with their coupling
# The extraction keeps its result despite an open or a short, so that views
# are written even from a route that left one; the routing check then fails
# on it.
proc layout_extract_for_spef {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Repair slew, capacitance and fanout, the ports held by case analysis
# included
proc layout_repair_design {args} {
  repair_design -case_ports {*}$args
}

# Write the GDS, merging the cells' and partitions' layouts
proc layout_write_gds {tech cells allow_empty out} {
  write_gds -tech $tech -cells $cells -allow_empty $allow_empty $out
}
