{
  "top": "kcbf_chip",
  "files": [
    "rtl/kcbf_pkg.sv",
    "rtl/kcbf_sync.sv",
    "rtl/kcbf_clock_gate.sv",
    "rtl/kcbf_clock_mux.sv",
    "rtl/kcbf_clock_inv.sv",
    "rtl/kcbf_clock_delay.sv",
    "rtl/kcbf_ram_2p256x32.sv",
    "rtl/kcbf_ram_2p1024x32.sv",
    "rtl/kcbf_ram_1p64x64.sv",
    "rtl/kcbf_sine_rom.sv",
    "rtl/kcbf_clkgen.sv",
    "rtl/kcbf_frontend.sv",
    "rtl/kcbf_fir.sv",
    "rtl/kcbf_drive.sv",
    "rtl/kcbf_capture.sv",
    "rtl/kcbf_lane.sv",
    "rtl/kcbf_xform.sv",
    "rtl/kcbf_fit.sv",
    "rtl/kcbf_regs.sv",
    "rtl/kcbf_ring.sv",
    "rtl/kcbf_core.sv",
    "rtl/kcbf_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "bclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kcbf_tb",
    "files": [
      "tb/kcbf_tb_pkg.sv",
      "tb/kcbf_ring_peer.sv",
      "tb/kcbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=clocks +verilator+quiet",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+3 +verilator+quiet",
      "+test=ring +verilator+quiet",
      "+test=errors +verilator+quiet",
      "+test=shared +verilator+quiet",
      "+test=markers +verilator+quiet",
      "+test=rails +verilator+quiet",
      "+test=silent_then_growing +verilator+quiet",
      "+test=tune_leak +verilator+quiet",
      "+test=image +verilator+quiet",
      "+test=excite +verilator+quiet"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kcbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kcbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
