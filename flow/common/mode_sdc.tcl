# Constraints of one mode (SDC_MODE, func or shift) written out plain for
# hand-off, on the final layout at SS

set_thread_count $::env(THREADS)
foreach lib [concat $::env(FLOW_LIBS_SS) $::env(SDC_EXTRA_LIBS)] {
    read_liberty $lib
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# The port budgets count from the mean clock arrival of this layout, so the
# written budgets name the register that stands for it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
