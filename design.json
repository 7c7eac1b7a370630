{
  "top": "gavle_lmcs",
  "files": [
    "rtl/gavle_read_port_pkg.sv",
    "rtl/gavle_ahb_slave.sv",
    "rtl/gavle_alf_bank.sv",
    "rtl/gavle_alf_expand.sv",
    "rtl/gavle_alf_fixed_rom.sv",
    "rtl/gavle_bin_search.sv",
    "rtl/gavle_chroma_lane.sv",
    "rtl/gavle_clock_gate.sv",
    "rtl/gavle_divider.sv",
    "rtl/gavle_fetch.sv",
    "rtl/gavle_ingest.sv",
    "rtl/gavle_lmcs.sv",
    "rtl/gavle_lmcs_bank.sv",
    "rtl/gavle_lmcs_derive.sv",
    "rtl/gavle_lmcs_table.sv",
    "rtl/gavle_lowest_bit.sv",
    "rtl/gavle_luma_lane.sv",
    "rtl/gavle_multiplier.sv",
    "rtl/gavle_picture_control.sv",
    "rtl/gavle_pipe.sv",
    "rtl/gavle_prefix_adder.sv",
    "rtl/gavle_read_port.sv",
    "rtl/gavle_reg_file.sv",
    "rtl/gavle_reset_sync.sv",
    "rtl/gavle_sram_128x64.sv",
    "rtl/gavle_sram_256x128.sv",
    "rtl/gavle_sync.sv",
    "rtl/gavle_version_manager.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gavle_lmcs_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_128x64.v",
      "tb/gavle_tb_size_pkg.sv",
      "tb/gavle_tb_pkg.sv",
      "tb/gavle_tb_samples.sv",
      "tb/gavle_tb_fetch.sv",
      "tb/gavle_tb_aps.sv",
      "tb/gavle_tb_ahb.sv",
      "tb/gavle_tb_port.sv",
      "tb/gavle_lmcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pictures",
      "+test=versions",
      "+test=errors",
      "+test=counterexamples",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossing +seed=1",
      "+test=crossing +seed=2",
      "+test=long_picture",
      "+test=streams",
      "+test=meetings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gavle_lmcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_luma_per_cycle_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
