# Interface figures of a counter_engine layout, appended to $timing_file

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

proc report_worst {channel label direction objects {delay max} {corner {}}} {
    if {![llength $objects]} {
        puts $channel [format "  %-22s %8s" $label "no pins"]
        return
    }
    set options [list -path_delay $delay -$direction $objects -group_path_count 1 -sort_by_slack]
    if {$corner ne ""} {
        lappend options -corner $corner
    }
    set path_ends [find_timing_paths {*}$options]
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

# Behind the tree, hold at the slices' pins in each corner
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts $channel "\nWorst hold slack at the slices' pins (ps)"
    foreach scene [sta::scenes] {
        set corner [$scene name]
        report_worst $channel "to slice inputs, $corner" to \
            [get_pins -quiet -of_objects $slice_cells -filter "direction == input"] min $corner
        report_worst $channel "from slice outputs, $corner" from \
            [get_pins -quiet -of_objects $slice_cells -filter "direction == output"] min $corner
    }
}

# Use of the band, the channel's repeater rows and the strip by cells, taps
# included. The band's rows are those above the near row of slices.
set near_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set near_top [expr {max($near_top, [[$inst getBBox] yMax])}]
    }
}
set channel_bottom [[lindex [[$block findRegion channel] getBoundaries] 0] yMin]
proc row_part {y near_top channel_bottom} {
    if {$y >= $near_top} {
        return band
    }
    expr {$y >= $channel_bottom ? "channel" : "strip"}
}
set row_area {band 0.0 channel 0.0 strip 0.0}
set cell_area {band 0.0 channel 0.0 strip 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set part [row_part [$box yMin] $near_top $channel_bottom]
    dict set row_area $part [expr {[dict get $row_area $part] + [$box getDX] * double([$box getDY])}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set part [row_part [$box yMin] $near_top $channel_bottom]
    dict set cell_area $part [expr {[dict get $cell_area $part] + [$box getDX] * double([$box getDY])}]
}
puts $channel "\nUtilization of the rows by cells and taps"
foreach part {band channel strip} {
    set used [dict get $cell_area $part]
    set available [dict get $row_area $part]
    puts $channel [format "  %-8s %8.0f um2 of %8.0f um2, %5.1f%%" $part \
        [expr {$used / $dbu / $dbu}] [expr {$available / $dbu / $dbu}] [expr {100 * $used / $available}]]
}

# Repeaters of the channel, and any that stand outside its rows
set channel_box [lindex [[$block findRegion channel] getBoundaries] 0]
set repeaters 0
set strays 0
foreach inst [$block getInsts] {
    if {![string match channel_drive_* [$inst getName]]} {
        continue
    }
    incr repeaters
    set box [$inst getBBox]
    if {[$box yMin] < [$channel_box yMin] || [$box yMax] > [$channel_box yMax]} {
        incr strays
    }
}
puts $channel [format "\nRepeaters in the channel rows %d, outside them %d" [expr {$repeaters - $strays}] $strays]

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
