rtl/common/clock_gate.v
rtl/slice/tag_sram.v
rtl/slice/data_sram.v
rtl/slice/request_queue.v
rtl/slice/tag_lookup.v
rtl/slice/merge_table.v
rtl/slice/counter_update.v
rtl/slice/fill_install.v
rtl/slice/writeback_buffer.v
rtl/slice/counter_slice.v
