# counter_engine placement

source flow/top/settings.tcl
set out $::env(TOP_DIR)
set_thread_count $::env(THREADS)

read_db $out/floorplan.odb
foreach lib $::env(FLOW_LIBS_SS) {
    read_liberty $lib
}
set slice_model "no slice timing model, so paths into and out of the slices are not timed"
if {[info exists ::env(SLICE_LIB_SS)] && [file exists $::env(SLICE_LIB_SS)]} {
    read_liberty $::env(SLICE_LIB_SS)
    set slice_model "slices by [file tail $::env(SLICE_LIB_SS)]"
}
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/top/strip.tcl
set strip_region [$block findRegion strip]

# The kit's clock wire value is for minimum-width M2 (51 ohm/um). The tree
# will run on M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE)

# First placement, only to order the scan chains
global_placement -density $place_density
source flow/common/scan_stitch.tcl

# Timing-driven placement from there
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
fill_strip $block $strip_region $strip_seeds

# Port buffers and electrical repair. Repair runs again once the cells are
# legal, because cells moved between band and strip leave long wires behind.
estimate_parasitics -placement
buffer_ports
fill_strip $block $strip_region $strip_seeds
drive_crossings $block $strip_region $crossing_buffer
repair_design
fill_strip $block $strip_region $strip_seeds
detailed_placement
estimate_parasitics -placement
repair_design
fill_strip $block $strip_region $strip_seeds
detailed_placement

# Setup repair. Wires between the strip and the band, and from the band to
# the far row, cross 150 to 330 um without a row, so their drivers are sized
# here rather than left to the clock tree stage.
estimate_parasitics -placement
repair_timing -setup
fill_strip $block $strip_region $strip_seeds

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Placed timing at SS, ideal clocks
estimate_parasitics -placement
set timing_title "Placed timing, SS, ideal clocks, 5% OCV; $slice_model"
set timing_file $out/place_timing.rpt
source flow/common/timing_report.tcl

# Worst setup slack by interface, the top's ports and the slices' pins, with
# where each end sits
proc pin_place {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
    } else {
        set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    }
    format "(%.0f, %.0f)" [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

proc report_worst {channel label direction objects} {
    if {![llength $objects]} {
        puts $channel [format "  %-22s %8s" $label "no pins"]
        return
    }
    set path_ends [find_timing_paths -path_delay max -$direction $objects -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        puts $channel [format "  %-22s %8s" $label "not timed"]
        return
    }
    set path_end [lindex $path_ends 0]
    set from [$path_end startpoint]
    set to [$path_end pin]
    puts $channel [format "  %-22s %8.1f  %s %s -> %s %s" $label [sta::time_sta_ui [$path_end slack]] \
        [get_full_name $from] [pin_place $from] [get_full_name $to] [pin_place $to]]
}

set channel [open $timing_file a]
puts $channel "\nWorst setup slack by interface (ps), ends at (x, y) um"
foreach {label direction pattern} {
    "hot-page report out"  to   {hot_*}
    "sample lanes in"      from {sample*}
    "sample ready out"     to   {sample*}
    "fill request out"     to   {fill_req_*}
    "fill request ready"   from {fill_req_*}
    "fill response in"     from {fill_resp_*}
    "fill response ready"  to   {fill_resp_*}
    "write-back out"       to   {wb_*}
    "write-back ready"     from {wb_*}
    "APB in"               from {apb_p*}
    "APB out"              to   {apb_p*}
} {
    set port_direction [expr {$direction eq "from" ? "input" : "output"}]
    report_worst $channel $label $direction [get_ports -quiet -filter "direction == $port_direction" $pattern]
}
set slice_cells [get_cells -quiet -filter "ref_name == $slice_master" *]
report_worst $channel "to slice inputs" to [get_pins -quiet -of_objects $slice_cells -filter "direction == input"]
report_worst $channel "from slice outputs" from [get_pins -quiet -of_objects $slice_cells -filter "direction == output"]

# Use of the band and the strip by cells, taps included. The band's rows are
# those above the near row of slices.
set near_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set near_top [expr {max($near_top, [[$inst getBBox] yMax])}]
    }
}
set row_area {band 0.0 strip 0.0}
set cell_area {band 0.0 strip 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set part [expr {[$box yMin] >= $near_top ? "band" : "strip"}]
    dict set row_area $part [expr {[dict get $row_area $part] + [$box getDX] * double([$box getDY])}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set part [expr {[$box yMin] >= $near_top ? "band" : "strip"}]
    dict set cell_area $part [expr {[dict get $cell_area $part] + [$box getDX] * double([$box getDY])}]
}
puts $channel "\nUtilization of the rows by cells and taps"
foreach part {band strip} {
    set used [dict get $cell_area $part]
    set available [dict get $row_area $part]
    puts $channel [format "  %-6s %8.0f um2 of %8.0f um2, %5.1f%%" $part \
        [expr {$used / $dbu / $dbu}] [expr {$available / $dbu / $dbu}] [expr {100 * $used / $available}]]
}

# Threshold mix of the cells, taps included
set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set cell_count [tcl::mathop::+ {*}[dict values $vt_count]]
puts $channel [format "\nCells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cell_count \
    [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] \
    [expr {100.0 * [dict get $vt_count SL] / $cell_count}]]
close $channel
puts [exec cat $timing_file]

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/place_reports.tcl]} {
    source $::env(FLOW_HOOKS)/place_reports.tcl
}

write_db $out/place.odb
write_def $out/place.def
