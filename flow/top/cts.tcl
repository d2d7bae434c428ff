# counter_engine clock tree and timing repair

source flow/top/settings.tcl
set out $::env(TOP_DIR)
set_thread_count $::env(THREADS)

source flow/top/corners.tcl
read_db $out/place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE)
if {[file exists $::env(FLOW_HOOKS)/repair_settings.tcl]} {
    source $::env(FLOW_HOOKS)/repair_settings.tcl
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/top/strip.tcl
set strip_region [$block findRegion strip]

# Trunk and the slices' branches, then the trees below them, through the
# hook where the tree builder takes a limit on skew
source flow/top/clock_trunk.tcl
if {[file exists $::env(FLOW_HOOKS)/top_tree.tcl]} {
    source $::env(FLOW_HOOKS)/top_tree.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $clock_tap_nets
}
set_propagated_clock [all_clocks]

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Clock buffers join no region, so the strip's membership is worked out
# again before each legalization.
fill_strip $block $strip_region $strip_seeds
detailed_placement

# Branches evened out on the global route, and the clk scan chains in leaf
# order
source flow/top/clock_balance.tcl
source flow/top/scan_restitch.tcl
fill_strip $block $strip_region $strip_seeds
detailed_placement

# Repair on the global route, on which the branches were balanced: slew and
# load, then setup at SS, then hold at SS and FF. On the placement's
# estimate the band's registers read up to 35 ps earlier against the slices
# than on the global route, and hold repair would have paid for that in
# cells.
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
fill_strip $block $strip_region $strip_seeds
detailed_placement
check_placement -verbose
global_route -end_incremental

# Reports
estimate_parasitics -global_routing
set timing_title "Clock tree timing, SS, propagated clocks, global route, 5% OCV, SRAM derate 10%"
set timing_file $out/cts_timing.rpt
source flow/common/timing_report.tcl
source flow/common/stage_report.tcl
source flow/top/interface_report.tcl

set stage cts
if {[file exists $::env(FLOW_HOOKS)/top_reports.tcl]} {
    source $::env(FLOW_HOOKS)/top_reports.tcl
}

write_db $out/cts.odb
write_def $out/cts.def
