rtl/common/clock_gate.v
rtl/common/reset_sync.v
rtl/common/bit_sync.v
rtl/top/slice_hash.v
rtl/top/line_rebuild.v
rtl/top/round_robin.v
rtl/top/sample_lane.v
rtl/top/sample_in.v
rtl/top/steer.v
rtl/top/order_fifo.v
rtl/top/fill_request_buffer.v
rtl/top/fill_request_merge.v
rtl/top/fill_response.v
rtl/top/fill_station.v
rtl/top/writeback_input.v
rtl/top/merge_stage.v
rtl/top/writeback_merge.v
rtl/top/sweep_walker.v
rtl/top/record_buffer.v
rtl/top/hot_page_extractor.v
rtl/top/hot_queue.v
rtl/top/histogram.v
rtl/top/sweep.v
rtl/top/apb_slave.v
rtl/top/registers.v
rtl/top/counter_engine.v
rtl/slice/tag_sram.v
rtl/slice/data_sram.v
rtl/slice/request_queue.v
rtl/slice/tag_lookup.v
rtl/slice/merge_table.v
rtl/slice/counter_update.v
rtl/slice/fill_install.v
rtl/slice/writeback_buffer.v
rtl/slice/counter_slice.v
