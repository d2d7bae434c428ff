# Flat timing of counter_engine with the slices' routed netlists and parasitics, func mode, one corner (FLAT_CORNER)

set out $::env(FLAT_DIR)
set corner $::env(FLAT_CORNER)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set failures 0

proc judge {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Inputs
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} {
        puts "FAIL flat timing: $name ($::env($name)) cannot be read"
        exit 1
    }
}

# One corner a session, as sign-off times them
if {$corner ni {SS FF}} {
    puts "FAIL flat timing: FLAT_CORNER must be SS or FF, not '$corner'"
    exit 1
}
foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
}

# The slices link from their netlist, never from their timing view.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design counter_engine

set cells [llength [get_cells -hierarchical *]]
puts "flat design: $cells cells"
foreach slice $slices {
    set inst [get_cells -quiet $slice]
    if {![llength $inst] || [get_property $inst ref_name] ne "counter_slice"} {
        puts "FAIL flat timing: no slice instance $slice"
        exit 1
    }
}

# Constraints of the top in func mode, with the budgets counted from the tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Parasitics of the flow (one file a level, for both corners)
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne "" && [file readable $top_spef]} {
    read_spef $top_spef
    set top_parasitics 1
} else {
    set top_parasitics 0
}
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
set_propagated_clock [all_clocks]

# Setup and hold. Setup is judged at SS only, hold at both corners.
set report $out/flat_timing_$corner.rpt
set channel [open $report w]
puts $channel "Flat timing at $corner, func mode, propagated clocks, 5% OCV"
puts $channel "top parasitics: [expr {$top_parasitics ? $top_spef : {none}}]"
puts $channel "slice parasitics: $::env(FLAT_SLICE_SPEF) on [join $slices {, }]"
puts $channel ""
set results {}
foreach {check side} {setup max hold min} {
    with_output_to_variable worst {report_worst_slack -$side -digits 1}
    with_output_to_variable total {report_tns -$side -digits 1}
    if {![regexp {(-?[0-9]+\.[0-9]+)} $worst -> worst_ps] || ![regexp {(-?[0-9]+\.[0-9]+)} $total -> total_ps]} {
        close $channel
        puts "FAIL flat timing: $check slack unread: $worst $total"
        exit 1
    }
    puts $channel [format "%-5s worst %8.1f ps  total %10.1f ps" $check $worst_ps $total_ps]
    puts [format "FIGURE flat_%s_%s worst %.1f ps total %.1f ps" [string tolower $corner] $check $worst_ps $total_ps]
    lappend results $check $worst_ps
}
puts $channel ""
close $channel
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap} >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap} >> $report

foreach {check worst} $results {
    if {$check eq "setup" && $corner ne "SS"} {
        continue
    }
    judge "flat-$check-[string tolower $corner]" [expr {$worst >= 0}] [format "worst %s slack %.1f ps at %s" $check $worst $corner]
}
judge flat-parasitics $top_parasitics [expr {$top_parasitics ? "top $top_spef and eight slice files" : "no parasitics of the top ($top_spef), so the figures above leave out the top's wires"}]

puts [expr {$failures ? "flat_timing: $failures failed" : "flat_timing: all passed"}]
exit [expr {$failures ? 1 : 0}]
