# DEF and netlist of a database
# OpenROAD can't read the layout tool's databases, so pictures, sign-off
# and the equivalence check take a DEF or a netlist written here.
read_db $env(DATABASE)
write_def $env(DEF_OUT)
if {$env(NETLIST_OUT) ne ""} {
  write_verilog -remove_cells $env(NETLIST_REMOVE) $env(NETLIST_OUT)
}
