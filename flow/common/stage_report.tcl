# Slack of each corner, clock tree, cells and area, appended to $timing_file

set channel [open $timing_file a]
puts $channel "\nSlack by corner (ps)"
puts $channel [format "%-4s %10s %12s %10s %12s" corner setup "setup TNS" hold "hold TNS"]
foreach scene [sta::scenes] {
    puts $channel [format "%-4s %10.1f %12.1f %10.1f %12.1f" [$scene name] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $channel [format "failing setup endpoints %d, hold endpoints %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# Cells, fill and taps aside, and utilization of the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        incr buffers
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $channel [format "\ncells %d (buffers and delay cells %d), cell area %.1f um2, utilization %.1f%% with macros and taps" \
    $cells $buffers $cell_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $channel

# Clock tree by corner
foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] >> $timing_file
    report_clock_skew -scenes [$scene name] >> $timing_file
    report_clock_skew -hold -scenes [$scene name] >> $timing_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
