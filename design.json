{
  "top": "ixia_sfp",
  "files": [
    "rtl/ixia_sync.sv",
    "rtl/ixia_reset_sync.sv",
    "rtl/ixia_clock_gate.sv",
    "rtl/ixia_sram_256x32.sv",
    "rtl/ixia_input.sv",
    "rtl/ixia_fifo.sv",
    "rtl/ixia_broadcast.sv",
    "rtl/ixia_shear.sv",
    "rtl/ixia_bank.sv",
    "rtl/ixia_window.sv",
    "rtl/ixia_select.sv",
    "rtl/ixia_tracker.sv",
    "rtl/ixia_gate.sv",
    "rtl/ixia_record.sv",
    "rtl/ixia_frame.sv",
    "rtl/ixia_ring.sv",
    "rtl/ixia_sfp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ixia_sfp_tb",
    "files": [
      "tb/ixia_sfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bin0.txt",
      "tests/cases/counts.txt",
      "tests/cases/flat.txt",
      "tests/cases/heights.txt",
      "tests/cases/holds.txt",
      "tests/cases/markers.txt",
      "tests/cases/origin.txt",
      "tests/cases/reload.txt",
      "tests/cases/repeats.txt",
      "tests/cases/reset_both.txt",
      "tests/cases/reset_core.txt",
      "tests/cases/reset_ring.txt",
      "tests/cases/ring.txt",
      "tests/cases/saturation.txt",
      "tests/cases/slope.txt",
      "tests/cases/sweep.txt",
      "tests/cases/ties.txt",
      "tests/cases/updates.txt",
      "tests/cases/windows.txt",
      "tests/cases/workload.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=cases",
      "+test=saturation",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=fifo_full +seed=2",
      "+test=ring +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=6",
      "+test=ring_reset_sweep +seed=7",
      "+test=reset_after_updates +seed=8",
      "+test=corners +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ixia_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stall_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
