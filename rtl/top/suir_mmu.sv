// Suir-MMU top

module suir_mmu
  import mmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [4:0]            scan_in,
  output logic [4:0]            scan_out,

  // West write ports
  input  logic                  wr0_valid,
  input  logic                  wr0_sop,
  input  logic                  wr0_eop,
  input  logic [QUEUE_W-1:0]    wr0_queue,
  input  logic [DATA_W-1:0]     wr0_data,
  output logic                  wr0_credit,
  input  logic                  wr1_valid,
  input  logic                  wr1_sop,
  input  logic                  wr1_eop,
  input  logic [QUEUE_W-1:0]    wr1_queue,
  input  logic [DATA_W-1:0]     wr1_data,
  output logic                  wr1_credit,

  // East read ports
  input  logic                  deq0_valid,
  input  logic [QUEUE_W-1:0]    deq0_queue,
  output logic                  deq0_grant,
  input  logic                  out0_ready,
  output logic                  out0_valid,
  output logic [DATA_W-1:0]     out0_data,
  output logic                  out0_eop,
  output logic                  out0_error,
  input  logic                  deq1_valid,
  input  logic [QUEUE_W-1:0]    deq1_queue,
  output logic                  deq1_grant,
  input  logic                  out1_ready,
  output logic                  out1_valid,
  output logic [DATA_W-1:0]     out1_data,
  output logic                  out1_eop,
  output logic                  out1_error,
  output logic [NUM_QUEUES-1:0] qstat_nonempty,

  // North ring
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data
);

  localparam int COUNTERS = 7;
  localparam int FACTORS_W = FACTOR_W * MAX_CLASSES;

  // Resets
  logic core_rst_n;
  logic partition_rst_n;
  logic ring_reset_n;

  // Bank outputs
  logic [BANKS-1:0]                  alloc_valid;
  logic [BANKS-1:0][BANK_CELL_W-1:0] alloc_cell;
  logic [BANKS-1:0]                  rd_valid;
  logic [BANKS-1:0][DATA_W-1:0]      rd_data;
  logic [BANKS-1:0]                  rd_error;
  logic [BANKS-1:0]                  rd_corrected;
  logic [BANKS-1:0]                  lr_valid;
  logic [BANKS-1:0][LINK_W-1:0]      lr_value;
  logic [BANKS-1:0][BANK_CELL_W-1:0] free_a;
  logic [BANKS-1:0][BANK_CELL_W-1:0] free_b;
  logic [BANKS-1:0]                  init_done;
  logic [BANKS-1:0]                  lwq_hold;

  // Ingress to banks and QM
  logic [1:0][DATA_W-1:0]            write_data;
  logic [BANKS-1:0]                  write_valid;
  logic [BANKS-1:0]                  write_port;
  logic [BANKS-1:0][1:0]             write_inject;
  logic [1:0]                        entry_valid;
  logic [1:0]                        entry_sop;
  logic [1:0]                        entry_eop;
  logic [1:0][QUEUE_W-1:0]           entry_queue;
  logic [1:0][1:0]                   entry_bank;
  logic [1:0]                        desc_valid;
  logic [1:0]                        desc_sop;
  logic [1:0]                        desc_eop;
  logic [1:0][QUEUE_W-1:0]           desc_queue;
  logic [1:0][1:0]                   desc_bank;
  logic                              credit_stall;
  logic [1:0]                        overflow;

  // QM outputs
  logic [1:0]                        lk_valid;
  logic [1:0]                        lk_same1;
  logic [1:0]                        lk_same2;
  logic [1:0][2:0]                   lk_cand_valid;
  logic [1:0][3*CELL_W-1:0]          lk_cand_cell;
  logic [1:0][2:0]                   lk_cand_eop;
  logic                              dr_valid;
  logic [CELL_W-1:0]                 dr_cell;
  logic                              dr_port;
  logic [1:0][BANKS-1:0]             lw_valid;
  logic [1:0][BANK_CELL_W-1:0]       lw_slot;
  logic [1:0][LINK_W-1:0]            lw_value;
  logic [1:0][BANKS-1:0]             fq_valid;
  logic [1:0][BANK_CELL_W-1:0]       fq_cell;
  logic                              qm_hold;
  logic [1:0]                        ev_drop_admission;
  logic [1:0]                        ev_drop_bad_queue;
  logic [1:0]                        ev_refuse_bad_queue;
  logic                              ev_drop_pushout;
  logic [11:0]                       free_total;
  logic [11:0]                       reserved_total;

  // Arbiter and crossbar
  logic                              core_ready;
  logic [1:0]                        gr_valid;
  logic [1:0]                        gr_grant;
  logic [1:0][1:0]                   gr_index;
  logic                              dr_grant;
  logic [BANKS-1:0]                  rc_valid;
  logic [BANKS-1:0][BANK_CELL_W-1:0] rc_cell;
  logic [BANKS-1:0]                  rc_data;
  logic [BANKS-1:0]                  rc_link;
  logic [1:0]                        push;
  logic [1:0][CELL_W-1:0]            push_cell;
  logic [1:0]                        push_eop;
  logic [1:0]                        reread;
  logic [1:0]                        replay_pending;
  logic [1:0]                        replay_ready;
  logic [1:0][CELL_W-1:0]            replay_cell;
  logic [1:0][BANKS-1:0]             ft_valid;
  logic [1:0][BANK_CELL_W-1:0]       ft_cell;
  logic [1:0]                        out_valid;
  logic [1:0][DATA_W-1:0]            out_data;
  logic [1:0]                        out_eop;
  logic [1:0]                        out_error;
  logic [1:0]                        ecc_corrected;
  logic [1:0]                        ecc_uncorrectable;

  // Configuration, counters and snapshot
  logic [11:0]                       cfg_pushout_threshold;
  logic [FACTORS_W-1:0]              cfg_class_factor;
  logic [1:0]                        cfg_inject;
  logic [COUNTERS-1:0][COUNT_W-1:0]  counts;
  logic                              snapshot_acknowledge;
  logic [COUNTERS-1:0][COUNT_W-1:0]  held_counts;
  logic [11:0]                       held_free;
  logic [11:0]                       held_reserved;
  logic [11:0]                       held_threshold;
  logic [FACTORS_W-1:0]              held_class_factor;

  // Ring
  logic [3:0]                        node_valid;
  logic [3:0][RING_W-1:0]            node_data;
  logic [3:0]                        read_hit;
  logic [3:0][31:0]                  read_value;
  logic                              config_toggle;
  logic [11:0]                       ring_threshold;
  logic [FACTORS_W-1:0]              ring_class_factor;
  logic [1:0]                        ring_inject;
  logic                              snapshot_request;

  // Scan chains
  // Chain k enters at scan_in[k] and runs through chain k of each partition,
  // west to east (bank 0, bank 2, bank 1, bank 3, QM). The layout appends the
  // top's own flops behind the QM and drives scan_out, and gives chain 4 the
  // ring clock's flops, so those parts are open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                              scan_unused;
  logic [BANKS:0][3:0]               partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS:0][3:0]               partition_scan_in;

  assign partition_scan_in[0] = scan_in[3:0];
  assign partition_scan_in[2] = partition_scan_out[0];
  assign partition_scan_in[1] = partition_scan_out[2];
  assign partition_scan_in[3] = partition_scan_out[1];
  assign partition_scan_in[BANKS] = partition_scan_out[3];
  assign scan_unused = scan_in[4];
  assign scan_out = '0;

  // Resets
  top_reset u_reset (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .ring_reset_n    (ring_reset_n)
  );

  // Write ingress
  top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cell_valid   ({wr1_valid, wr0_valid}),
    .cell_sop     ({wr1_sop, wr0_sop}),
    .cell_eop     ({wr1_eop, wr0_eop}),
    .cell_queue   ({wr1_queue, wr0_queue}),
    .cell_data    ({wr1_data, wr0_data}),
    .credit       ({wr1_credit, wr0_credit}),
    .free_a       (free_a),
    .free_b       (free_b),
    .init_done    (init_done),
    .qm_hold      (qm_hold),
    .cfg_inject   (cfg_inject),
    .write_data   (write_data),
    .write_valid  (write_valid),
    .write_port   (write_port),
    .write_inject (write_inject),
    .desc_valid   (entry_valid),
    .desc_sop     (entry_sop),
    .desc_eop     (entry_eop),
    .desc_queue   (entry_queue),
    .desc_bank    (entry_bank),
    .credit_stall (credit_stall),
    .overflow     (overflow)
  );

  // Descriptor path to the QM
  top_descriptor_pipe u_descriptor_pipe (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (entry_valid),
    .in_sop    (entry_sop),
    .in_eop    (entry_eop),
    .in_queue  (entry_queue),
    .in_bank   (entry_bank),
    .out_valid (desc_valid),
    .out_sop   (desc_sop),
    .out_eop   (desc_eop),
    .out_queue (desc_queue),
    .out_bank  (desc_bank)
  );

  // Banks
  mmu_bank u_bank0 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[0]),
    .scan_out     (partition_scan_out[0]),
    .wr_valid     (write_valid[0]),
    .wr_port      (write_port[0]),
    .wr_inject    (write_inject[0]),
    .wr_data0     (write_data[0]),
    .wr_data1     (write_data[1]),
    .alloc_valid  (alloc_valid[0]),
    .alloc_cell   (alloc_cell[0]),
    .rc_valid     (rc_valid[0]),
    .rc_cell      (rc_cell[0]),
    .rc_data      (rc_data[0]),
    .rc_link      (rc_link[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .rd_error     (rd_error[0]),
    .rd_corrected (rd_corrected[0]),
    .lr_valid     (lr_valid[0]),
    .lr_value     (lr_value[0]),
    .lw0_valid    (lw_valid[0][0]),
    .lw0_slot     (lw_slot[0]),
    .lw0_value    (lw_value[0]),
    .lw1_valid    (lw_valid[1][0]),
    .lw1_slot     (lw_slot[1]),
    .lw1_value    (lw_value[1]),
    .ft0_valid    (ft_valid[0][0]),
    .ft0_cell     (ft_cell[0]),
    .ft1_valid    (ft_valid[1][0]),
    .ft1_cell     (ft_cell[1]),
    .fq0_valid    (fq_valid[0][0]),
    .fq0_cell     (fq_cell[0]),
    .fq1_valid    (fq_valid[1][0]),
    .fq1_cell     (fq_cell[1]),
    .free_a       (free_a[0]),
    .free_b       (free_b[0]),
    .init_done    (init_done[0]),
    .lwq_hold     (lwq_hold[0])
  );

  mmu_bank u_bank1 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[1]),
    .scan_out     (partition_scan_out[1]),
    .wr_valid     (write_valid[1]),
    .wr_port      (write_port[1]),
    .wr_inject    (write_inject[1]),
    .wr_data0     (write_data[0]),
    .wr_data1     (write_data[1]),
    .alloc_valid  (alloc_valid[1]),
    .alloc_cell   (alloc_cell[1]),
    .rc_valid     (rc_valid[1]),
    .rc_cell      (rc_cell[1]),
    .rc_data      (rc_data[1]),
    .rc_link      (rc_link[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .rd_error     (rd_error[1]),
    .rd_corrected (rd_corrected[1]),
    .lr_valid     (lr_valid[1]),
    .lr_value     (lr_value[1]),
    .lw0_valid    (lw_valid[0][1]),
    .lw0_slot     (lw_slot[0]),
    .lw0_value    (lw_value[0]),
    .lw1_valid    (lw_valid[1][1]),
    .lw1_slot     (lw_slot[1]),
    .lw1_value    (lw_value[1]),
    .ft0_valid    (ft_valid[0][1]),
    .ft0_cell     (ft_cell[0]),
    .ft1_valid    (ft_valid[1][1]),
    .ft1_cell     (ft_cell[1]),
    .fq0_valid    (fq_valid[0][1]),
    .fq0_cell     (fq_cell[0]),
    .fq1_valid    (fq_valid[1][1]),
    .fq1_cell     (fq_cell[1]),
    .free_a       (free_a[1]),
    .free_b       (free_b[1]),
    .init_done    (init_done[1]),
    .lwq_hold     (lwq_hold[1])
  );

  mmu_bank u_bank2 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[2]),
    .scan_out     (partition_scan_out[2]),
    .wr_valid     (write_valid[2]),
    .wr_port      (write_port[2]),
    .wr_inject    (write_inject[2]),
    .wr_data0     (write_data[0]),
    .wr_data1     (write_data[1]),
    .alloc_valid  (alloc_valid[2]),
    .alloc_cell   (alloc_cell[2]),
    .rc_valid     (rc_valid[2]),
    .rc_cell      (rc_cell[2]),
    .rc_data      (rc_data[2]),
    .rc_link      (rc_link[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[2]),
    .rd_error     (rd_error[2]),
    .rd_corrected (rd_corrected[2]),
    .lr_valid     (lr_valid[2]),
    .lr_value     (lr_value[2]),
    .lw0_valid    (lw_valid[0][2]),
    .lw0_slot     (lw_slot[0]),
    .lw0_value    (lw_value[0]),
    .lw1_valid    (lw_valid[1][2]),
    .lw1_slot     (lw_slot[1]),
    .lw1_value    (lw_value[1]),
    .ft0_valid    (ft_valid[0][2]),
    .ft0_cell     (ft_cell[0]),
    .ft1_valid    (ft_valid[1][2]),
    .ft1_cell     (ft_cell[1]),
    .fq0_valid    (fq_valid[0][2]),
    .fq0_cell     (fq_cell[0]),
    .fq1_valid    (fq_valid[1][2]),
    .fq1_cell     (fq_cell[1]),
    .free_a       (free_a[2]),
    .free_b       (free_b[2]),
    .init_done    (init_done[2]),
    .lwq_hold     (lwq_hold[2])
  );

  mmu_bank u_bank3 (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[3]),
    .scan_out     (partition_scan_out[3]),
    .wr_valid     (write_valid[3]),
    .wr_port      (write_port[3]),
    .wr_inject    (write_inject[3]),
    .wr_data0     (write_data[0]),
    .wr_data1     (write_data[1]),
    .alloc_valid  (alloc_valid[3]),
    .alloc_cell   (alloc_cell[3]),
    .rc_valid     (rc_valid[3]),
    .rc_cell      (rc_cell[3]),
    .rc_data      (rc_data[3]),
    .rc_link      (rc_link[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[3]),
    .rd_error     (rd_error[3]),
    .rd_corrected (rd_corrected[3]),
    .lr_valid     (lr_valid[3]),
    .lr_value     (lr_value[3]),
    .lw0_valid    (lw_valid[0][3]),
    .lw0_slot     (lw_slot[0]),
    .lw0_value    (lw_value[0]),
    .lw1_valid    (lw_valid[1][3]),
    .lw1_slot     (lw_slot[1]),
    .lw1_value    (lw_value[1]),
    .ft0_valid    (ft_valid[0][3]),
    .ft0_cell     (ft_cell[0]),
    .ft1_valid    (ft_valid[1][3]),
    .ft1_cell     (ft_cell[1]),
    .fq0_valid    (fq_valid[0][3]),
    .fq0_cell     (fq_cell[0]),
    .fq1_valid    (fq_valid[1][3]),
    .fq1_cell     (fq_cell[1]),
    .free_a       (free_a[3]),
    .free_b       (free_b[3]),
    .init_done    (init_done[3]),
    .lwq_hold     (lwq_hold[3])
  );

  // Queue manager
  mmu_qm u_qm (
    .clk                   (clk),
    .rst_n                 (partition_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (partition_scan_in[BANKS]),
    .scan_out              (partition_scan_out[BANKS]),
    .core_ready            (core_ready),
    .deq0_valid            (deq0_valid),
    .deq0_queue            (deq0_queue),
    .deq1_valid            (deq1_valid),
    .deq1_queue            (deq1_queue),
    .desc0_valid           (desc_valid[0]),
    .desc0_sop             (desc_sop[0]),
    .desc0_eop             (desc_eop[0]),
    .desc0_queue           (desc_queue[0]),
    .desc0_bank            (desc_bank[0]),
    .desc1_valid           (desc_valid[1]),
    .desc1_sop             (desc_sop[1]),
    .desc1_eop             (desc_eop[1]),
    .desc1_queue           (desc_queue[1]),
    .desc1_bank            (desc_bank[1]),
    .alloc_valid           (alloc_valid),
    .alloc_cell            (alloc_cell),
    .lk0_valid             (lk_valid[0]),
    .lk0_same1             (lk_same1[0]),
    .lk0_same2             (lk_same2[0]),
    .lk0_cand_valid        (lk_cand_valid[0]),
    .lk0_cand_cell         (lk_cand_cell[0]),
    .lk0_cand_eop          (lk_cand_eop[0]),
    .lk1_valid             (lk_valid[1]),
    .lk1_same1             (lk_same1[1]),
    .lk1_same2             (lk_same2[1]),
    .lk1_cand_valid        (lk_cand_valid[1]),
    .lk1_cand_cell         (lk_cand_cell[1]),
    .lk1_cand_eop          (lk_cand_eop[1]),
    .gr0_valid             (gr_valid[0]),
    .gr0_grant             (gr_grant[0]),
    .gr0_index             (gr_index[0]),
    .gr1_valid             (gr_valid[1]),
    .gr1_grant             (gr_grant[1]),
    .gr1_index             (gr_index[1]),
    .dr_valid              (dr_valid),
    .dr_cell               (dr_cell),
    .dr_port               (dr_port),
    .dr_grant              (dr_grant),
    .lr_valid              (lr_valid),
    .lr_value              (lr_value),
    .lwq_hold              (lwq_hold),
    .lw0_valid             (lw_valid[0]),
    .lw0_slot              (lw_slot[0]),
    .lw0_value             (lw_value[0]),
    .lw1_valid             (lw_valid[1]),
    .lw1_slot              (lw_slot[1]),
    .lw1_value             (lw_value[1]),
    .fq0_valid             (fq_valid[0]),
    .fq0_cell              (fq_cell[0]),
    .fq1_valid             (fq_valid[1]),
    .fq1_cell              (fq_cell[1]),
    .free_a                (free_a),
    .free_b                (free_b),
    .credit_stall          (credit_stall),
    .cfg_pushout_threshold (cfg_pushout_threshold),
    .cfg_class_factor      (cfg_class_factor),
    .qm_hold               (qm_hold),
    .qstat_nonempty        (qstat_nonempty),
    .ev_drop_admission     (ev_drop_admission),
    .ev_drop_bad_queue     (ev_drop_bad_queue),
    .ev_refuse_bad_queue   (ev_refuse_bad_queue),
    .ev_drop_pushout       (ev_drop_pushout),
    .free_total            (free_total),
    .reserved_total        (reserved_total)
  );

  // Read arbiter
  top_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_done      (init_done),
    .core_ready     (core_ready),
    .lk_valid       (lk_valid),
    .lk_same1       (lk_same1),
    .lk_same2       (lk_same2),
    .lk_cand_valid  (lk_cand_valid),
    .lk_cand_cell   (lk_cand_cell),
    .lk_cand_eop    (lk_cand_eop),
    .dr_valid       (dr_valid),
    .dr_cell        (dr_cell),
    .dr_port        (dr_port),
    .replay_pending (replay_pending),
    .replay_ready   (replay_ready),
    .replay_cell    (replay_cell),
    .push           (push),
    .push_cell      (push_cell),
    .push_eop       (push_eop),
    .reread         (reread),
    .gr_valid       (gr_valid),
    .gr_grant       (gr_grant),
    .gr_index       (gr_index),
    .dr_grant       (dr_grant),
    .rc_valid       (rc_valid),
    .rc_cell        (rc_cell),
    .rc_data        (rc_data),
    .rc_link        (rc_link)
  );

  assign deq0_grant = gr_grant[0];
  assign deq1_grant = gr_grant[1];

  // Read crossbar
  top_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_error          (rd_error),
    .rd_corrected      (rd_corrected),
    .out_ready         ({out1_ready, out0_ready}),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_eop           (out_eop),
    .out_error         (out_error),
    .push              (push),
    .push_cell         (push_cell),
    .push_eop          (push_eop),
    .reread            (reread),
    .replay_pending    (replay_pending),
    .replay_ready      (replay_ready),
    .replay_cell       (replay_cell),
    .free_valid        (ft_valid),
    .free_cell         (ft_cell),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  assign out0_valid = out_valid[0];
  assign out0_data = out_data[0];
  assign out0_eop = out_eop[0];
  assign out0_error = out_error[0];
  assign out1_valid = out_valid[1];
  assign out1_data = out_data[1];
  assign out1_eop = out_eop[1];
  assign out1_error = out_error[1];

  // Counters
  top_counters #(
    .COUNTERS (COUNTERS)
  ) u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .drop_admission    (ev_drop_admission),
    .drop_pushout      (ev_drop_pushout),
    .drop_bad_queue    (ev_drop_bad_queue),
    .refuse_bad_queue  (ev_refuse_bad_queue),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .overflow          (overflow),
    .counts            (counts)
  );

  // Clock crossings, core side
  top_config_crossing u_config_crossing (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_toggle       (config_toggle),
    .held_threshold    (ring_threshold),
    .held_class_factor (ring_class_factor),
    .held_inject       (ring_inject),
    .pushout_threshold (cfg_pushout_threshold),
    .class_factor      (cfg_class_factor),
    .inject            (cfg_inject)
  );

  top_snapshot_crossing #(
    .COUNTERS (COUNTERS)
  ) u_snapshot_crossing (
    .clk               (clk),
    .ring_request      (snapshot_request),
    .acknowledge       (snapshot_acknowledge),
    .counts            (counts),
    .free_total        (free_total),
    .reserved_total    (reserved_total),
    .pushout_threshold (cfg_pushout_threshold),
    .class_factor      (cfg_class_factor),
    .held_counts       (held_counts),
    .held_free         (held_free),
    .held_reserved     (held_reserved),
    .held_threshold    (held_threshold),
    .held_class_factor (held_class_factor)
  );

  // Ring registers
  top_ring_registers #(
    .COUNTERS (COUNTERS)
  ) u_ring_registers (
    .ring_clk             (ring_clk),
    .rst_n                (ring_reset_n),
    .node_valid           (node_valid),
    .node_data            (node_data),
    .read_hit             (read_hit),
    .read_value           (read_value),
    .config_toggle        (config_toggle),
    .pushout_threshold    (ring_threshold),
    .class_factor         (ring_class_factor),
    .inject               (ring_inject),
    .core_ready           (core_ready),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .held_counts          (held_counts),
    .held_free            (held_free),
    .held_reserved        (held_reserved),
    .held_threshold       (held_threshold),
    .held_class_factor    (held_class_factor)
  );

  // Ring nodes in series
  assign node_valid[0] = ring_in_valid;
  assign node_data[0] = ring_in_data;

  top_ring_node u_ring_node0 (
    .ring_clk   (ring_clk),
    .rst_n      (ring_reset_n),
    .in_valid   (node_valid[0]),
    .in_data    (node_data[0]),
    .read_hit   (read_hit[0]),
    .read_value (read_value[0]),
    .out_valid  (node_valid[1]),
    .out_data   (node_data[1])
  );

  top_ring_node u_ring_node1 (
    .ring_clk   (ring_clk),
    .rst_n      (ring_reset_n),
    .in_valid   (node_valid[1]),
    .in_data    (node_data[1]),
    .read_hit   (read_hit[1]),
    .read_value (read_value[1]),
    .out_valid  (node_valid[2]),
    .out_data   (node_data[2])
  );

  top_ring_node u_ring_node2 (
    .ring_clk   (ring_clk),
    .rst_n      (ring_reset_n),
    .in_valid   (node_valid[2]),
    .in_data    (node_data[2]),
    .read_hit   (read_hit[2]),
    .read_value (read_value[2]),
    .out_valid  (node_valid[3]),
    .out_data   (node_data[3])
  );

  top_ring_node u_ring_node3 (
    .ring_clk   (ring_clk),
    .rst_n      (ring_reset_n),
    .in_valid   (node_valid[3]),
    .in_data    (node_data[3]),
    .read_hit   (read_hit[3]),
    .read_value (read_value[3]),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

endmodule
