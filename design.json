{
  "top": "counter_engine",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/bit_sync.v",
    "rtl/top/slice_hash.v",
    "rtl/top/line_rebuild.v",
    "rtl/top/round_robin.v",
    "rtl/top/sample_lane.v",
    "rtl/top/sample_in.v",
    "rtl/top/steer.v",
    "rtl/top/order_fifo.v",
    "rtl/top/fill_request_buffer.v",
    "rtl/top/fill_request_merge.v",
    "rtl/top/fill_response.v",
    "rtl/top/fill_station.v",
    "rtl/top/writeback_input.v",
    "rtl/top/merge_stage.v",
    "rtl/top/writeback_merge.v",
    "rtl/top/sweep_walker.v",
    "rtl/top/record_buffer.v",
    "rtl/top/hot_page_extractor.v",
    "rtl/top/hot_queue.v",
    "rtl/top/histogram.v",
    "rtl/top/sweep.v",
    "rtl/top/apb_slave.v",
    "rtl/top/registers.v",
    "rtl/top/counter_engine.v",
    "rtl/slice/tag_sram.v",
    "rtl/slice/data_sram.v",
    "rtl/slice/request_queue.v",
    "rtl/slice/tag_lookup.v",
    "rtl/slice/merge_table.v",
    "rtl/slice/counter_update.v",
    "rtl/slice/fill_install.v",
    "rtl/slice/writeback_buffer.v",
    "rtl/slice/counter_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "counter_engine_tb",
    "files": [
      "tb/counter_model.sv",
      "tb/sample_driver.sv",
      "tb/dram_model.sv",
      "tb/apb_master.sv",
      "tb/port_checker.sv",
      "tb/counter_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=tag_word +seed=2 +fakeram7_64x28_upset=44",
      "+test=sweep +seed=3",
      "+test=hot_hold +seed=4",
      "+test=one_page +seed=5",
      "+test=dram_stall +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=workload +seed=11",
      "+test=every_way +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/counter_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "counter_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/counter_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_increments_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
