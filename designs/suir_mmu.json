{
  "top": "suir_mmu",
  "files": [
    "rtl/lib/mmu_pkg.sv",
    "rtl/lib/mmu_clock_gate.sv",
    "rtl/lib/mmu_ram_256x128.sv",
    "rtl/lib/mmu_ram_256x64.sv",
    "rtl/lib/mmu_regfile_128x64.sv",
    "rtl/lib/mmu_regfile_32x46.sv",
    "rtl/lib/mmu_reset_sync.sv",
    "rtl/lib/mmu_sync.sv",
    "rtl/bank/bank_ecc_pkg.sv",
    "rtl/bank/bank_ecc_decode.sv",
    "rtl/bank/bank_ecc_encode.sv",
    "rtl/bank/bank_free_list.sv",
    "rtl/bank/bank_link_memory.sv",
    "rtl/bank/bank_read_path.sv",
    "rtl/bank/bank_write_path.sv",
    "rtl/bank/mmu_bank.sv",
    "rtl/qm/mmu_qm.sv",
    "rtl/qm/qm_admission.sv",
    "rtl/qm/qm_copy_writer.sv",
    "rtl/qm/qm_drop_walker.sv",
    "rtl/qm/qm_enqueue.sv",
    "rtl/qm/qm_events.sv",
    "rtl/qm/qm_free_lanes.sv",
    "rtl/qm/qm_head_window.sv",
    "rtl/qm/qm_link_return.sv",
    "rtl/qm/qm_link_write_buffer.sv",
    "rtl/qm/qm_lookup.sv",
    "rtl/qm/qm_pushout_sampler.sv",
    "rtl/qm/qm_queue_table.sv",
    "rtl/qm/qm_request_input.sv",
    "rtl/qm/qm_tail_window.sv",
    "rtl/top/suir_mmu.sv",
    "rtl/top/top_arbiter.sv",
    "rtl/top/top_config_crossing.sv",
    "rtl/top/top_counters.sv",
    "rtl/top/top_crossbar.sv",
    "rtl/top/top_descriptor_pipe.sv",
    "rtl/top/top_ingress.sv",
    "rtl/top/top_reset.sv",
    "rtl/top/top_ring_node.sv",
    "rtl/top/top_ring_registers.sv",
    "rtl/top/top_snapshot_crossing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "suir_mmu_tb",
    "files": [
      "macros/fakeram_256x128.v",
      "macros/fakeram_256x64.v",
      "macros/fakeregfile_128x64.v",
      "macros/fakeregfile_32x46.v",
      "tb/mmu_ref_model.sv",
      "tb/suir_mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=directed +seed=1",
      "+test=conflict +seed=2",
      "+test=ready +seed=3",
      "+test=ecc_ring +seed=4",
      "+test=admission +seed=5",
      "+test=pushout +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_crossing +seed=9",
      "+test=reset_ring +seed=8",
      "+test=snapshot_reset +seed=10",
      "+test=link_writes +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mmu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "mmu_bank",
    "mmu_qm"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/suir_mmu/config.mk",
    "sdc": [
      "constraints/suir_mmu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
