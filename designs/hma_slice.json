{
  "top": "hma_slice",
  "files": [
    "rtl/hma_pkg.sv",
    "rtl/hma_sync.sv",
    "rtl/hma_reset_sync.sv",
    "rtl/hma_clock_gate.sv",
    "rtl/hma_sram_256x64.sv",
    "rtl/hma_bank_ctrl.sv",
    "rtl/hma_conv_ctrl.sv",
    "rtl/hma_operand_feed.sv",
    "rtl/hma_mac_column.sv",
    "rtl/hma_output_packer.sv",
    "rtl/hma_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hma_tb",
    "files": [
      "rtl/hma_mesh_rx.sv",
      "rtl/hma_scheduler.sv",
      "rtl/hma_xbar.sv",
      "rtl/hma_mesh_tx.sv",
      "rtl/hma_regs_core.sv",
      "rtl/hma_regs.sv",
      "rtl/hma_tile.sv",
      "tb/hma_tb_pkg.sv",
      "tb/hma_mesh_model.sv",
      "tb/hma_ahb_master.sv",
      "tb/hma_response_checker.sv",
      "tb/hma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=acc",
      "+test=registers",
      "+test=directed",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hma_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hma_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acc_macs_per_column_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Modular and adaptive heterogeneous many-core architectures (dissertation), Section 4.1.2"
    ]
  }
}
