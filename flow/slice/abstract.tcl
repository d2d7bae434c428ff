# counter_slice abstract for the top

set out $::env(SLICE_DIR)
set_thread_count $::env(THREADS)
read_db $out/final.odb

# Every layer the slice uses is closed over its whole area, pins aside, so the
# top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $out/counter_slice.lef
