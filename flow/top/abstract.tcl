# counter_engine abstract for the chip

set out $::env(TOP_DIR)
set_thread_count $::env(THREADS)
read_db $out/final.odb

# Every layer up to M9 is closed over the block, pins aside.
write_abstract_lef -bloat_occupied_layers $out/counter_engine.lef
