# counter_engine fill, final database, netlist, parasitics and timing

source flow/top/settings.tcl
set out $::env(TOP_DIR)
set_thread_count $::env(THREADS)

source flow/top/corners.tcl
read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The kit gives M8 and M9 no resistance, which stops any drop analysis of the
# mesh. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill every gap in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose

# Database and DEF go out before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/final.v

# Parasitics. The kit has one set of extraction rules, so one file serves
# every corner, read for each.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner SS $out/final.spef
read_spef -corner FF $out/final.spef

set timing_title "Final timing, SS, propagated clocks, extracted, 5% OCV, SRAM derate 10%"
set timing_file $out/final_timing.rpt
source flow/common/timing_report.tcl
source flow/common/stage_report.tcl
source flow/top/interface_report.tcl

# Constraints as timed here, with the port budgets counted from the tree
write_sdc $out/counter_engine.sdc

set stage final
if {[file exists $::env(FLOW_HOOKS)/top_reports.tcl]} {
    source $::env(FLOW_HOOKS)/top_reports.tcl
}
