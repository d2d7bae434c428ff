# counter_engine placement

source flow/top/settings.tcl
set out $::env(TOP_DIR)
set_thread_count $::env(THREADS)

read_db $out/floorplan.odb
foreach lib $::env(FLOW_LIBS_SS) {
    read_liberty $lib
}
read_liberty $::env(SLICE_BUDGET_SS_MAX)
set slice_model "slices by their budget model"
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
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/repair_settings.tcl]} {
    source $::env(FLOW_HOOKS)/repair_settings.tcl
}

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

# buffer_ports leaves out inputs under case analysis, such as scan_mode, which
# would then drive 340 um of wire to the band from the pin. They get their
# buffer at the pin here, so that the strip and channel drivers below take
# them like any other net from the strip.
set strip_bottom [[lindex [$strip_region getBoundaries] 0] yMin]
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    insert_buffer -net [$bterm getName] -buffer_cell BUFx4_ASAP7_75t_R -location [list $pin_x [expr {$strip_bottom / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    puts "Port buffer $name on [$bterm getName]"
}
foreach tie_port $tie_ports {
    repair_tie_fanout -separation $tie_separation $tie_port
}
fill_strip $block $strip_region $strip_seeds
drive_crossings $block $strip_region $crossing_buffer
drive_channel $block $channel_buffer $channel_max_loads
drive_far_row $block $far_row_buffer
fill_strip $block $strip_region $strip_seeds

# The placement's wire estimate is the kit's average, about two and a half
# times the resistance of M7, on which the nets over the slices run. Repair
# would buffer them at the foot of the band for nothing, so the nets of the
# crossing buffers and repeaters wait for the global route.
hold_crossing_nets $block 1 $channel_max_loads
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

source flow/top/interface_report.tcl
puts [exec cat $timing_file]

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/place_reports.tcl]} {
    source $::env(FLOW_HOOKS)/place_reports.tcl
}

write_db $out/place.odb
write_def $out/place.def
