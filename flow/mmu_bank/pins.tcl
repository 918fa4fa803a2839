# Bank pins

source [file dirname [info script]]/../pin_spread.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Write interface on the full west edge
# Bits of the two write buses alternate so that both reach every height.
# The bus select and valid sit at mid-height, because each of them reaches
# a flop of every bit at every height within the 250 ps that the port
# budget leaves inside the bank.
set write_pins {}
foreach bit0 [port_bits wr_data0] bit1 [port_bits wr_data1] {
  lappend write_pins $bit0 $bit1
}
set middle [expr {[llength $write_pins] / 2}]
set write_pins [linsert $write_pins $middle {*}[port_bits wr_valid wr_port wr_inject]]
spread_pins $write_pins west 0.5 [expr {$die_height - 0.5}]

# Read data on the full east edge
spread_pins [port_bits rd_valid rd_error rd_corrected rd_data] east 0.5 [expr {$die_height - 0.5}]

# Control pins toward the control corner
# The south edge faces the horizontal channel, the queue manager and the
# arbiter. Command, link and free-list pins take its eastern half, the
# clock, reset and scan pins sit west of them.
set control_pins [port_bits rc_valid rc_data rc_link rc_cell lr_valid lr_value \
  lw0_valid lw0_slot lw0_value lw1_valid lw1_slot lw1_value ft0_valid ft0_cell ft1_valid ft1_cell \
  fq0_valid fq0_cell fq1_valid fq1_cell alloc_valid alloc_cell free_a free_b init_done lwq_hold]
spread_pins $control_pins south [expr {0.50 * $die_width}] [expr {$die_width - 2.0}]
spread_pins [port_bits clk rst_n scan_en test_mode scan_in scan_out] south \
  [expr {0.40 * $die_width}] [expr {0.48 * $die_width}]

check_pins_placed
