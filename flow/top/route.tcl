# counter_engine global and detailed routing

source flow/top/settings.tcl
set out $::env(TOP_DIR)
set_thread_count $::env(THREADS)

source flow/top/corners.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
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

# Global route
global_route -verbose -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes, which now price the nets over the slices by
# their layers
hold_crossing_nets $block 0 $channel_max_loads
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
fill_strip $block $strip_region $strip_seeds
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $out/route_congestion.rpt

estimate_parasitics -global_routing
set timing_title "Global route timing, SS, propagated clocks, 5% OCV, SRAM derate 10%"
set timing_file $out/global_route_timing.rpt
source flow/common/timing_report.tcl
source flow/common/stage_report.tcl
source flow/top/interface_report.tcl

# Detailed route. No signal goes above M7, which keeps M8 and M9 for the
# supply mesh.
detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Repair on extracted wires, where the router has one
if {[file exists $::env(FLOW_HOOKS)/route_repair.tcl]} {
    unset_dont_use $hold_delay_cells
    source $::env(FLOW_HOOKS)/route_repair.tcl
    set_dont_use $hold_delay_cells
}

# Routed timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/route.spef
read_spef -corner SS $out/route.spef
read_spef -corner FF $out/route.spef
set timing_title "Routed timing, SS, propagated clocks, extracted, 5% OCV, SRAM derate 10%"
set timing_file $out/route_timing.rpt
source flow/common/timing_report.tcl
source flow/common/stage_report.tcl
source flow/top/interface_report.tcl

set stage route
if {[file exists $::env(FLOW_HOOKS)/top_reports.tcl]} {
    source $::env(FLOW_HOOKS)/top_reports.tcl
}

write_db $out/route.odb
write_def $out/route.def
