# counter_slice placement

source flow/slice/settings.tcl
set out $::env(SLICE_DIR)
set_thread_count $::env(THREADS)

read_db $out/floorplan.odb
foreach lib $::env(FLOW_LIBS_SS) {
    read_liberty $lib
}
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit prices clock wire at 51 ohm/um, well above the M5 that the tree is
# routed on (19 ohm/um).
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE)

# First placement, only to order the scan chains
global_placement -density $place_density
source flow/common/scan_stitch.tcl

# Timing-driven placement from there
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# Spare cells beside counter_update, ahead of every repair
source flow/slice/spares.tcl

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Placed timing at SS, ideal clock
estimate_parasitics -placement
set timing_title "Placed timing, SS, ideal clock, 5% OCV, SRAM derate 10%"
set timing_file $out/place_timing.rpt
source flow/common/timing_report.tcl
# Threshold share of the placed cells, taps aside
set by_threshold [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        dict incr by_threshold [dict get {L LVT R RVT SL SLVT} $tag]
    }
}
set cells [tcl::mathop::+ {*}[dict values $by_threshold]]
set channel [open $timing_file a]
puts $channel "\nPlaced cells by threshold"
dict for {threshold number} $by_threshold {
    puts $channel [format "%-5s %7d %6.1f%%" $threshold $number [expr {100.0 * $number / $cells}]]
}
close $channel

if {[file exists $::env(FLOW_HOOKS)/place_reports.tcl]} {
    source $::env(FLOW_HOOKS)/place_reports.tcl
}

write_db $out/place.odb
write_def $out/place.def
