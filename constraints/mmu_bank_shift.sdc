# mmu_bank scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry a 10% derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Scan on
# Shift mode holds the scan enable and the test mode high, so every flop
# takes its scan-in pin and the chains shift from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the boundary
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# Scan port budget
# The tester drives scan_in and samples scan_out 4 ns from the edge, which
# leaves the rest of the 10 ns period to the chain's first and last stage.
set outside [at_mean_arrival clk]
# Each bank's scan_in comes from the last flop of the partition before it
# in the chain, or for bank 0 from the top's scan_in port through its
# buffer and the wire across the north strip, so it holds for 40 ps as the
# functional inputs do.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 40 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# They keep three quarters of the period as in functional mode, so that
# every input and output stays timed while the chains shift. The inputs
# hold for 40 ps after the reference, as in functional mode, because the
# top drives them from the same flops.
set functional_inputs [get_ports {wr_* rc_* ft0_* ft1_* fq0_* fq1_* lw0_* lw1_* rst_n}]
set_input_delay {*}$outside -max 7500 $functional_inputs
set_input_delay {*}$outside -min 40 $functional_inputs
set functional_outputs [get_ports {rd_* alloc_* free_a* free_b* init_done lwq_hold lr_*}]
set_output_delay {*}$outside -max 7500 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
