# Synthesis of one level

# Read libraries
# The standard cells come first because the first library sets the time
# unit (ps), and the macro views, which are in ns, come last.
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Bar cells
# DFFHQx4 has no scan twin and the low-edge and set/reset flops have none
# that the scan swap maps to, so only DFFHQNx1-3 are left as flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers by name
# The sign-off's RTL check pairs registers by name, so constant, equal and
# complementary registers must stay as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -stages $env(SYNTH_STAGES)

# Report and write
report_results > $env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.txt
report_estimate > $env(SYNTH_REPORTS)/synth_estimate.txt
write_netlist $env(SYNTH_NETLIST)
