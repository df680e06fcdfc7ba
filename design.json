{
  "top": "lsr",
  "files": [
    "rtl/lsr_clock_gate.sv",
    "rtl/lsr_reset_sync.sv",
    "rtl/lsr_sync.sv",
    "rtl/lsr_clock_select.sv",
    "rtl/lsr_clock_mux.sv",
    "rtl/lsr_clock_divider.sv",
    "rtl/lsr_sram_256x256.sv",
    "rtl/lsr_sram_128x64.sv",
    "rtl/lsr_link_fifo.sv",
    "rtl/lsr_packer.sv",
    "rtl/lsr_store_column.sv",
    "rtl/lsr_scan_timing.sv",
    "rtl/lsr_coef_table.sv",
    "rtl/lsr_coord.sv",
    "rtl/lsr_race_guard.sv",
    "rtl/lsr_sampler.sv",
    "rtl/lsr_axi_slave.sv",
    "rtl/lsr_regs.sv",
    "rtl/lsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.986,
      "target_ns": 0.986
    },
    {
      "port": "clk_b",
      "period_ns": 1.314,
      "target_ns": 1.314
    },
    {
      "port": "clk_link",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "scan_clk",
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
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsr_tb",
    "files": [
      "tb/lsr_fault_pkg.sv",
      "tb/lsr_tb_pkg.sv",
      "tb/lsr_axi_master.sv",
      "tb/lsr_link_source.sv",
      "tb/lsr_panel_monitor.sv",
      "tb/lsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=func90",
      "+test=resets",
      "+test=edges",
      "+test=table",
      "+test=bands",
      "+test=errors",
      "+test=vectors",
      "+test=poweron",
      "+test=restart",
      "+test=deadline"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func120.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
