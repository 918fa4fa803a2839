# Queue manager pins

source [file dirname [info script]]/../pin_spread.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Dequeue requests and queue status on the east edge, toward the top's
# dequeue ports
spread_pins [port_bits deq0_valid deq0_queue deq1_valid deq1_queue qstat_nonempty] east \
  0.5 [expr {$die_height - 0.5}]

# Lookups, grants and drop reads on the north edge, toward the arbiter
spread_pins [port_bits lk0_valid lk0_same1 lk0_same2 lk0_cand_valid lk0_cand_cell lk0_cand_eop \
  lk1_valid lk1_same1 lk1_same2 lk1_cand_valid lk1_cand_cell lk1_cand_eop \
  gr0_valid gr0_grant gr0_index gr1_valid gr1_grant gr1_index dr_valid dr_cell dr_port dr_grant] north \
  0.5 [expr {$die_width - 0.5}]

# Bank-facing pins on the west edge
spread_pins [port_bits desc0_valid desc0_sop desc0_eop desc0_queue desc0_bank \
  desc1_valid desc1_sop desc1_eop desc1_queue desc1_bank alloc_valid alloc_cell \
  lr_valid lr_value lwq_hold lw0_valid lw0_slot lw0_value lw1_valid lw1_slot lw1_value \
  fq0_valid fq0_cell fq1_valid fq1_cell free_a free_b] west 0.5 [expr {$die_height - 0.5}]

# Clock, reset, scan, configuration and events on the south edge
spread_pins [port_bits clk rst_n scan_en test_mode scan_in scan_out core_ready credit_stall \
  cfg_pushout_threshold cfg_class_factor qm_hold ev_drop_admission ev_drop_bad_queue \
  ev_refuse_bad_queue ev_drop_pushout free_total reserved_total] south \
  0.5 [expr {$die_width - 0.5}]

check_pins_placed
