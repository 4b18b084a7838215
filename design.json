{
  "top": "fde_rx",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/descriptor_fifo.sv",
    "rtl/dm_axis.sv",
    "rtl/dm_credit.sv",
    "rtl/dm_fifo.sv",
    "rtl/dm_packer.sv",
    "rtl/eq_lane.sv",
    "rtl/fde_clk.sv",
    "rtl/fde_dm.sv",
    "rtl/fde_eq.sv",
    "rtl/fde_hp.sv",
    "rtl/fde_pl.sv",
    "rtl/fde_regs.sv",
    "rtl/fde_ring.sv",
    "rtl/fde_rst.sv",
    "rtl/fde_rx.sv",
    "rtl/fde_wu.sv",
    "rtl/hp_capture.sv",
    "rtl/hp_crc16.sv",
    "rtl/hp_decode.sv",
    "rtl/hp_far_end.sv",
    "rtl/pl_derotator.sv",
    "rtl/pl_detector.sv",
    "rtl/pl_gain.sv",
    "rtl/pl_loop_filter.sv",
    "rtl/pl_nco.sv",
    "rtl/pl_profile.sv",
    "rtl/pl_slicer.sv",
    "rtl/ring_core_port.sv",
    "rtl/ring_node.sv",
    "rtl/sincos_rom.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/wu_bin.sv",
    "rtl/wu_log2.sv",
    "rtl/wu_reciprocal.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_rx_tb",
    "files": [
      "tb/fde_te_model.sv",
      "tb/fde_decoder_model.sv",
      "tb/fde_ring_bfm.sv",
      "tb/fde_prof_monitor.sv",
      "tb/fde_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_p1",
      "+test=badcrc",
      "+test=cfo",
      "+test=cfo_p1",
      "+test=multipath",
      "+test=slip",
      "+test=latency",
      "+test=core_reset",
      "+test=ring",
      "+test=faults",
      "+test=profile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_rx.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/fde_rx_func.sdc",
      "constraints/fde_rx_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
