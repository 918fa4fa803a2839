# Suir-MMU top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Test controls
# Functional mode keeps the scan muxes on their data inputs and the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# A partition that comes with a typical view only is derated by 10%, as the kit's macros are. Its
# flow writes a view for each corner, and PARTITION_CORNERS=1 says that those are read.
if {!([info exists ::env(PARTITION_CORNERS)] && $::env(PARTITION_CORNERS))} {
    foreach partition {mmu_bank mmu_qm} {
        set views [get_lib_cells -quiet */$partition]
        if {[llength $views]} {
            set_timing_derate -early -cell_delay 0.90 $views
            set_timing_derate -late -cell_delay 1.10 $views
        }
    }
}

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {wr0_valid wr0_sop wr0_eop wr0_queue* wr0_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {wr1_valid wr1_sop wr1_eop wr1_queue* wr1_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {deq0_valid deq0_queue* deq1_valid deq1_queue*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {out0_ready out1_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_in_valid ring_in_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in*]

# Loads
set_load 4 [get_ports {wr0_credit wr1_credit}]
set_load 10 [get_ports {deq0_grant deq1_grant}]
set_load 10 [get_ports {out0_valid out0_data* out0_eop out0_error}]
set_load 10 [get_ports {out1_valid out1_data* out1_eop out1_error}]
set_load 10 [get_ports qstat_nonempty*]
set_load 4 [get_ports {ring_out_valid ring_out_data*}]
set_load 4 [get_ports scan_out*]

# Core clock, west write ports
set core [at_mean_arrival clk]
set write_inputs [get_ports {wr0_valid wr0_sop wr0_eop wr0_queue* wr0_data* wr1_valid wr1_sop wr1_eop wr1_queue* wr1_data*}]
set_input_delay {*}$core -max 450 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 400 [get_ports {wr0_credit wr1_credit}]
set_output_delay {*}$core -min 0 [get_ports {wr0_credit wr1_credit}]

# Core clock, east dequeue ports
set dequeue_inputs [get_ports {deq0_valid deq0_queue* deq1_valid deq1_queue*}]
set_input_delay {*}$core -max 550 $dequeue_inputs
set_input_delay {*}$core -min 0 $dequeue_inputs
set_output_delay {*}$core -max 400 [get_ports {deq0_grant deq1_grant}]
set_output_delay {*}$core -min 0 [get_ports {deq0_grant deq1_grant}]

# Core clock, east cell outputs
# outN_ready drives the hold of its output register without a register of its own, which makes it the
# tightest path of the top. It keeps its full budget.
set_input_delay {*}$core -max 550 [get_ports {out0_ready out1_ready}]
set_input_delay {*}$core -min 0 [get_ports {out0_ready out1_ready}]
set cell_outputs [get_ports {out0_valid out0_data* out0_eop out0_error out1_valid out1_data* out1_eop out1_error}]
set_output_delay {*}$core -max 400 $cell_outputs
set_output_delay {*}$core -min 0 $cell_outputs
set_output_delay {*}$core -max 400 [get_ports qstat_nonempty*]
set_output_delay {*}$core -min 0 [get_ports qstat_nonempty*]

# Ring clock, north ring ports
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# The chains keep the tester's timing of shift mode. Functional mode never selects a scan input and
# never observes a chain output, so these ports are cut here and timed in shift mode alone. Before
# the layout stitches the chains, scan_in[4] drives nothing and scan_out is tied.
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]
set chains [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {[llength $chains]} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}

# Raw resets
# Each raw reset is asserted without regard to its clock and, with the test bypass off, reaches only the
# first stage of its two-stage synchronizer. Its path is bounded like a crossing and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# ring_clk and clk are asynchronous. Every path between them ends at a two-stage synchronizer or at held
# data that a synchronized toggle qualifies, so one core period bounds it and its hold check is void.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
