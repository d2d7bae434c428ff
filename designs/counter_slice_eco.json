{
  "top": "counter_slice",
  "files": [
    "build/eco/rtl/common/clock_gate.v",
    "build/eco/rtl/slice/tag_sram.v",
    "build/eco/rtl/slice/data_sram.v",
    "build/eco/rtl/slice/request_queue.v",
    "build/eco/rtl/slice/tag_lookup.v",
    "build/eco/rtl/slice/merge_table.v",
    "build/eco/rtl/slice/counter_update.v",
    "build/eco/rtl/slice/fill_install.v",
    "build/eco/rtl/slice/writeback_buffer.v",
    "build/eco/rtl/slice/counter_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "counter_engine_tb",
    "files": [
      "build/eco/rtl/common/reset_sync.v",
      "build/eco/rtl/common/bit_sync.v",
      "build/eco/rtl/top/slice_hash.v",
      "build/eco/rtl/top/line_rebuild.v",
      "build/eco/rtl/top/round_robin.v",
      "build/eco/rtl/top/sample_lane.v",
      "build/eco/rtl/top/sample_in.v",
      "build/eco/rtl/top/steer.v",
      "build/eco/rtl/top/order_fifo.v",
      "build/eco/rtl/top/fill_request_buffer.v",
      "build/eco/rtl/top/fill_request_merge.v",
      "build/eco/rtl/top/fill_response.v",
      "build/eco/rtl/top/fill_station.v",
      "build/eco/rtl/top/writeback_input.v",
      "build/eco/rtl/top/merge_stage.v",
      "build/eco/rtl/top/writeback_merge.v",
      "build/eco/rtl/top/sweep_walker.v",
      "build/eco/rtl/top/record_buffer.v",
      "build/eco/rtl/top/hot_page_extractor.v",
      "build/eco/rtl/top/hot_queue.v",
      "build/eco/rtl/top/histogram.v",
      "build/eco/rtl/top/sweep.v",
      "build/eco/rtl/top/apb_slave.v",
      "build/eco/rtl/top/registers.v",
      "build/eco/rtl/top/counter_engine.v",
      "build/eco/tb/counter_model.sv",
      "build/eco/tb/sample_driver.sv",
      "build/eco/tb/dram_model.sv",
      "build/eco/tb/apb_master.sv",
      "build/eco/tb/port_checker.sv",
      "build/eco/tb/counter_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
  "spec": "doc/spec.rst",
  "model": "build/eco/tb/counter_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/counter_slice.sdc"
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
