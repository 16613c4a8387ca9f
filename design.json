{
  "top": "shorebird_xpt",
  "files": [
    "rtl/xpt_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/sdi_tracker.sv",
    "rtl/row_packer.sv",
    "rtl/bank_sched.sv",
    "rtl/read_side.sv",
    "rtl/mbist_cmp.sv",
    "rtl/bank_slice.sv",
    "rtl/ref_timing.sv",
    "rtl/xbar_group.sv",
    "rtl/out_lane.sv",
    "rtl/reg_port.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/shorebird_xpt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_shorebird_xpt",
    "files": [
      "tb/tb_shorebird_xpt.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload.txt",
      "tests/cases/leads.txt",
      "tests/cases/errors.txt",
      "tests/cases/lines.txt",
      "tests/cases/switch.txt",
      "tests/cases/regport.txt",
      "tests/cases/bist.txt",
      "tests/cases/loss.txt",
      "tests/cases/bist_fault.txt",
      "tests/cases/stop.txt",
      "tests/cases/ln_lock.txt",
      "tests/cases/bist_stop.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=leads",
      "+test=errors",
      "+test=lines",
      "+test=switch",
      "+test=regport",
      "+test=bist",
      "+test=loss",
      "+test=bist_fault +sram_bridge_bank=2 +sram_bridge_addr=100 +sram_bridge_bit=12",
      "+test=stop",
      "+test=ln_lock",
      "+test=bist_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
