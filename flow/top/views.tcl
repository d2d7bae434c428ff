# counter_engine timing view of one corner (VIEW_CORNER), from the final
# layout, its parasitics and the slices' views of that corner

set out $::env(TOP_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# One corner a session. With several loaded, every view gets the clock to
# output of the slowest.
foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
}
read_liberty $::env(SLICE_LIB_$corner)
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -library_name counter_engine_$corner -cell_name counter_engine $out/counter_engine_$corner.lib
