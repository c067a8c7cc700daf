{
  "top": "kyanite_vaf",
  "files": [
    "rtl/vaf_ram_128x64.sv",
    "rtl/vaf_clock_gate.sv",
    "rtl/vaf_slice_kept_lines.sv",
    "rtl/vaf_slice_miss_registers.sv",
    "rtl/vaf_slice_replay_queue.sv",
    "rtl/vaf_slice_cache.sv",
    "rtl/vaf_regfile_128x64.sv",
    "rtl/vaf_sync.sv",
    "rtl/vaf_slice_link.sv",
    "rtl/vaf_slice_staging.sv",
    "rtl/vaf_slice_convert.sv",
    "rtl/vaf_slice_unpack.sv",
    "rtl/kyanite_vaf_slice.sv",
    "rtl/vaf_top_arbiter.sv",
    "rtl/vaf_top_descriptor_table.sv",
    "rtl/vaf_top_decoder.sv",
    "rtl/vaf_top_link.sv",
    "rtl/vaf_top_fetch_queue.sv",
    "rtl/vaf_top_miss_collect.sv",
    "rtl/vaf_top_return_router.sv",
    "rtl/vaf_top_memory_side.sv",
    "rtl/vaf_top_address_unit.sv",
    "rtl/vaf_top_attribute_walk.sv",
    "rtl/vaf_top_queue.sv",
    "rtl/vaf_top_position_generator.sv",
    "rtl/vaf_top_result_fifo.sv",
    "rtl/vaf_top_position_merger.sv",
    "rtl/vaf_top_reset.sv",
    "rtl/vaf_top_varying_walker.sv",
    "rtl/vaf_top_varying_generator.sv",
    "rtl/vaf_top_lookup_queue.sv",
    "rtl/kyanite_vaf.sv",
    "sim/ICGx1_ASAP7_75t_L.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_shd",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_mem_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_shd_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kyanite_vaf_tb",
    "files": [
      "tb/vaf_tb_l2_model.sv",
      "tb/vaf_tb_link_checker.sv",
      "tb/vaf_tb_position_checker.sv",
      "tb/vaf_tb_stream_driver.sv",
      "tb/kyanite_vaf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layouts +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=formats +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=misses +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=streaming +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config_inval +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=backpressure +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_mem +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_shd +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_epoch +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=protocol +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kyanite_vaf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "kyanite_vaf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/kyanite_vaf.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
