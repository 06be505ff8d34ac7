{
  "top": "hma_tile",
  "files": [
    "build/eco5/src/rtl/hma_pkg.sv",
    "build/eco5/src/rtl/hma_sync.sv",
    "build/eco5/src/rtl/hma_reset_sync.sv",
    "build/eco5/src/rtl/hma_clock_gate.sv",
    "build/eco5/src/rtl/hma_sram_256x64.sv",
    "build/eco5/src/rtl/hma_bank_ctrl.sv",
    "build/eco5/src/rtl/hma_conv_ctrl.sv",
    "build/eco5/src/rtl/hma_operand_feed.sv",
    "build/eco5/src/rtl/hma_mac_column.sv",
    "build/eco5/src/rtl/hma_output_packer.sv",
    "build/eco5/src/rtl/hma_slice.sv",
    "build/eco5/src/rtl/hma_mesh_rx.sv",
    "build/eco5/src/rtl/hma_scheduler.sv",
    "build/eco5/src/rtl/hma_xbar.sv",
    "build/eco5/src/rtl/hma_mesh_tx.sv",
    "build/eco5/src/rtl/hma_regs_core.sv",
    "build/eco5/src/rtl/hma_regs.sv",
    "build/eco5/src/rtl/hma_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hma_tb",
    "files": [
      "build/eco5/src/tb/hma_tb_pkg.sv",
      "build/eco5/src/tb/hma_mesh_model.sv",
      "build/eco5/src/tb/hma_ahb_master.sv",
      "build/eco5/src/tb/hma_ahb_checker.sv",
      "build/eco5/src/tb/hma_response_checker.sv",
      "build/eco5/src/tb/hma_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco5/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco5/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco5/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco5/src/tests/cases",
      "+test=errors +cases=build/eco5/src/tests/cases",
      "+test=backpressure +cases=build/eco5/src/tests/cases",
      "+test=reset_core +cases=build/eco5/src/tests/cases",
      "+test=reset_fabric +cases=build/eco5/src/tests/cases",
      "+test=acc +cases=build/eco5/src/tests/cases",
      "+test=registers +cases=build/eco5/src/tests/cases",
      "+test=refused +cases=build/eco5/src/tests/cases",
      "+test=directed +cases=build/eco5/src/tests/cases",
      "+test=model +cases=build/eco5/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco5/src/model/hma_model.py",
  "macros": [
    "fakeram_256x64",
    "hma_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hma_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spm_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Modular and adaptive heterogeneous many-core architectures (dissertation), Section 4.1.2"
    ]
  }
}
