# mmu_bank functional mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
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

# Scan off
# Functional mode holds scan_en low, so the scan-in pins of the flops are
# not timed against the functional clock. Shift mode times them.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the boundary
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# Port budget
# Every bank pin is registered at its first flop or driven straight from a
# flop, and so is every pin of the partitions and of the top that it meets.
# A crossing between two partitions is therefore one full cycle of 1000 ps:
#
#   launching block, clock to pin           250 ps (1000 - output delay 750)
#   receiving block, pin to flop and setup  250 ps (1000 - input delay 750)
#   setup uncertainty                        30 ps
#   top-level wire, buffers and derates     470 ps
#
# Inside the bank each port path holds one flop, a buffer or two and the
# wire to the pin edge, about 100 ps at the slow corner, so 250 ps leaves
# room for the macro rows between the pins and their flops.
#
# Hold is shared at the inputs. The top drives every bank input from a
# flop through its clock-to-output and a wire across a channel or a bank,
# at least 40 ps at FF, so the inputs hold for 40 ps after the reference.
# With no share, the bank's input flops, which the tree clocks late at FF
# and early at SS, took hold buffers at FF that cost twice their delay at
# SS and 81 ps of the top's setup at the write pins of banks 1 and 3. The
# top times the real crossing on the bank's timing views.
set input_budget 750
set input_hold 40
set output_budget 750
set outside [at_mean_arrival clk]

# Write interface (west edge)
set write_inputs [get_ports {wr_valid wr_port wr_inject* wr_data0* wr_data1*}]
set_input_delay {*}$outside -max $input_budget $write_inputs
set_input_delay {*}$outside -min $input_hold $write_inputs

# Read command and read data (east edge)
set command_inputs [get_ports {rc_valid rc_cell* rc_data rc_link}]
set_input_delay {*}$outside -max $input_budget $command_inputs
set_input_delay {*}$outside -min $input_hold $command_inputs
set read_outputs [get_ports {rd_valid rd_data* rd_error rd_corrected}]
set_output_delay {*}$outside -max $output_budget $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# Allocation and free lists
set free_inputs [get_ports {ft0_* ft1_* fq0_* fq1_*}]
set_input_delay {*}$outside -max $input_budget $free_inputs
set_input_delay {*}$outside -min $input_hold $free_inputs
set status_outputs [get_ports {alloc_valid alloc_cell* free_a* free_b* init_done lwq_hold}]
set_output_delay {*}$outside -max $output_budget $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Link memory
set link_inputs [get_ports {lw0_* lw1_*}]
set_input_delay {*}$outside -max $input_budget $link_inputs
set_input_delay {*}$outside -min $input_hold $link_inputs
set link_outputs [get_ports {lr_valid lr_value*}]
set_output_delay {*}$outside -max $output_budget $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Reset and scan
set control_inputs [get_ports {rst_n test_mode scan_in*}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min $input_hold $control_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
