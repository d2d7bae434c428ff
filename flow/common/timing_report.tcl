# Setup timing summary and worst paths, as $timing_title into $timing_file

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set failing [sta::endpoint_violation_count max]
set ports [llength [get_ports *]]

set channel [open $timing_file w]
puts $channel $timing_title
puts $channel [format "worst setup slack  %9.1f ps" [sta::time_sta_ui $worst]]
puts $channel [format "total negative     %9.1f ps" [sta::time_sta_ui $total]]
puts $channel [format "failing endpoints  %9d" $failing]
puts $channel ""

# Worst paths with their logic depth, the cells between start and end. The
# path lists its pins from the endpoint back, clock pins included.
puts $channel [format "%9s %6s  %-56s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[llength $cells] == 0 && $pin ne $start} {
            continue
        }
        set inst [get_full_name [$pin instance]]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    puts $channel [format "%9.1f %6d  %-56s %s" \
        [sta::time_sta_ui [$path_end slack]] [expr {max(0, [llength $cells] - 2)}] \
        [get_full_name $start] [get_full_name $end]]
}
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
