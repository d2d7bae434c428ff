# Slice port budgets as the flat routed engine meets them

set out $::env(FLAT_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(BUDGET_MODE)
set level $::env(BUDGET_LEVEL)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}
set near_row {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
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

proc stop {message} {
    puts "FAIL port budgets: $message"
    exit 1
}

# Interfaces by slice port name. Every port but clk and scan_en belongs to one.
set interfaces {
    request      {req_valid req_line* req_index* req_reads* req_writes* req_sweep req_halve req_credit}
    fill_request {fill_req_valid fill_req_line* fill_req_credit}
    fill_data    {fill_valid fill_data* fill_credit}
    write_back   {wb_valid wb_line* wb_data* wb_sweep wb_credit}
    tag_error    {tag_error}
    reset        {rst_n}
    scan         {scan_in* scan_out*}
}
set unbudgeted {clk scan_en}

# In shift mode scan_en turns every register's D input off, so only the
# chains are measured there.
set timed [expr {$mode eq "shift" ? {scan} : {request fill_request fill_data write_back tag_error reset}}]

proc interface_of {port} {
    foreach {name patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    return ""
}

# Inputs
if {$corner ni {SS FF}} {
    stop "FLAT_CORNER must be SS or FF, not '$corner'"
}
if {$mode ni {func shift}} {
    stop "BUDGET_MODE must be func or shift, not '$mode'"
}
if {$level ni {slice flat}} {
    stop "BUDGET_LEVEL must be slice or flat, not '$level'"
}
set inputs [expr {$level eq "slice" ? {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF BUDGET_SLICE_SDC} \
    : {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_SPEF FLAT_SDC}}]
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "$name ([expr {[info exists ::env($name)] ? $::env($name) : {not set}}]) cannot be read"
    }
}
foreach lib $::env(FLOW_LIBS_$corner) {
    read_liberty $lib
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set slice_table $out/slice_${mode}_$corner.tsv

# ---------------------------------------------------------------------------
# The slice alone, timed by its own constraints. The budgets are read back
# from the constraints as the timer holds them, so any SDC can be measured.
if {$level eq "slice"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
    link_design counter_slice
    read_spef $::env(FLAT_SLICE_SPEF)
    read_sdc $::env(BUDGET_SLICE_SDC)
    set_propagated_clock [all_clocks]

    set written $out/slice_${mode}_$corner.sdc
    write_sdc $written
    set channel [open $written]
    set budgets {}
    set reference ""
    set uncertainty {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) clk$} $line -> side value]} {
            dict set uncertainty $side $value
            continue
        }
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\]( -min| -max)?( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
                $line -> direction value side add pin ports]} {
            close $channel
            stop "unread line of $written: $line"
        }
        if {$reference eq ""} {
            set reference $pin
        } elseif {$pin ne $reference} {
            close $channel
            stop "two reference registers in $written: $reference and $pin"
        }
        set sides [expr {$side eq "" ? {max min} : [string trim $side " -"]}]
        foreach port $ports {
            foreach each $sides {
                dict set budgets $port $each $value
            }
        }
    }
    close $channel
    if {$reference eq ""} {
        stop "no port budget counts from a reference register in $written"
    }
    if {[dict size $uncertainty] != 2} {
        stop "no setup and hold uncertainty of clk in $written"
    }

    # Every pattern of a timed interface names some port.
    set names [lmap port [get_ports *] {get_full_name $port}]
    foreach interface $timed {
        foreach pattern [dict get $interfaces $interface] {
            if {![llength [lsearch -all -glob $names $pattern]]} {
                stop "no slice port matches $pattern of $interface"
            }
        }
    }

    set period [get_property [get_clocks clk] period]
    set channel [open $slice_table w]
    puts $channel "# corner $corner mode $mode period $period setup_uncertainty [dict get $uncertainty setup] hold_uncertainty [dict get $uncertainty hold] reference $reference"
    puts $channel "port\tdirection\tinterface\tmax_budget\tmin_budget\tsetup_slack\thold_slack"
    set rows 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $unbudgeted} {
            continue
        }
        set interface [interface_of $name]
        if {$interface eq ""} {
            close $channel
            stop "slice port $name belongs to no interface"
        }
        if {$interface ni $timed} {
            continue
        }
        if {![dict exists $budgets $name max] || ![dict exists $budgets $name min]} {
            close $channel
            stop "slice port $name has no minimum and maximum budget in $mode mode"
        }
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
            close $channel
            stop "slice port $name is not timed alone in $mode mode at $corner (setup $setup, hold $hold)"
        }
        puts $channel [join [list $name [get_property $port direction] $interface \
            [dict get $budgets $name max] [dict get $budgets $name min] $setup $hold] "\t"]
        incr rows
    }
    close $channel
    judge "slice-alone-$mode-[string tolower $corner]" [expr {$rows > 0}] "$rows ports timed, reference $reference"
    puts [expr {$failures ? "port_budgets: $failures failed" : "port_budgets: all passed"}]
    exit [expr {$failures ? 1 : 0}]
}

# ---------------------------------------------------------------------------
# The flat engine: the top's routed netlist linked with the slices' netlist,
# each level with its own parasitics, as flat timing reads them.
if {![file readable $slice_table]} {
    stop "$slice_table is missing; the slice session of $mode mode at $corner runs first"
}
set channel [open $slice_table]
gets $channel header
gets $channel
if {![regexp {period ([-0-9.]+) setup_uncertainty ([-0-9.]+) hold_uncertainty ([-0-9.]+) reference (\S+)$} $header -> period setup_uncertainty hold_uncertainty reference]} {
    close $channel
    stop "unread header of $slice_table: $header"
}
set alone {}
while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] port direction interface max_budget min_budget setup hold
    dict set alone $port [dict create direction $direction interface $interface \
        max_budget $max_budget min_budget $min_budget setup $setup hold $hold]
}
close $channel

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design counter_engine
foreach slice $slices {
    set inst [get_cells -quiet $slice]
    if {![llength $inst] || [get_property $inst ref_name] ne "counter_slice"} {
        stop "no slice instance $slice"
    }
}
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
set_propagated_clock [all_clocks]
if {abs([get_property [get_clocks clk] period] - $period) > 0.001} {
    stop "clk has a period of [get_property [get_clocks clk] period] ps in the engine and $period ps in the slice"
}

# Clock arrival. A register's arrival is the midpoint of its early and late
# rising edge, as at_mean_arrival takes it. The reference register is the one
# that the slice's constraints name, in each instance.
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    set owner top
    regexp {^(u_slice_[0-9]+)/} [get_full_name $pin] -> owner
    dict lappend arrivals $owner [expr {($early + $late) / 2.0}]
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set slice_arrivals {}
foreach slice $slices {
    if {![dict exists $arrivals $slice]} {
        stop "no register of $slice on clk"
    }
    set mean_of($slice) [mean [dict get $arrivals $slice]]
    lappend slice_arrivals {*}[dict get $arrivals $slice]
    set pin [get_pins -quiet $slice/$reference]
    if {![llength $pin]} {
        stop "no reference register $slice/$reference"
    }
    set reference_early($slice) [get_property $pin arrival_min_rise]
    set reference_late($slice) [get_property $pin arrival_max_rise]
}
set top_mean [mean [dict get $arrivals top]]
set slice_mean [mean $slice_arrivals]
puts [format "FIGURE clock_offset_%s_%s %.1f ps (top's flops %.1f ps, slices' flops %.1f ps)" \
    [string tolower $corner] $mode [expr {$top_mean - $slice_mean}] $top_mean $slice_mean]

# Each slice pin. The budget that reproduces the flat slack follows from the
# slice's own slack, because a budget enters it one for one.
set pin_table $out/pins_${mode}_$corner.tsv
set channel [open $pin_table w]
puts $channel "# corner $corner mode $mode period $period; times in ps; pin times as outside delays from the instance's mean clock arrival"
puts $channel "instance\tpin\tinterface\tdirection\tlate_time\tearly_time\tlate_from_mean\tearly_from_mean\tflat_setup_slack\tflat_hold_slack\tmax_budget_met\tmin_budget_met"
set worst_max {}
set worst_min {}
foreach slice $slices {
    set seen {}
    foreach pin [get_pins $slice/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {![dict exists $alone $port]} {
            continue
        }
        set info [dict get $alone $port]
        set interface [dict get $info interface]
        set direction [dict get $info direction]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
            judge "pin-$slice-$port" 0 "no setup or hold path through the pin in $mode mode at $corner (setup $setup, hold $hold)"
            continue
        }
        if {$direction eq "input"} {
            set late [get_property $pin arrival_max]
            set early [get_property $pin arrival_min]
            set late_from [expr {$late - $mean_of($slice)}]
            set early_from [expr {$early - $mean_of($slice)}]
        } else {
            set late [get_property $pin required_max]
            set early [get_property $pin required_min]
            set late_from [expr {$period - $setup_uncertainty - ($late - $mean_of($slice))}]
            set early_from [expr {$hold_uncertainty - ($early - $mean_of($slice))}]
        }
        set max_needed [expr {[dict get $info max_budget] + [dict get $info setup] - $setup}]
        set min_needed [expr {[dict get $info min_budget] - [dict get $info hold] + $hold}]
        puts $channel [join [list $slice $port $interface $direction \
            [format %.1f $late] [format %.1f $early] [format %.1f $late_from] [format %.1f $early_from] \
            [format %.1f $setup] [format %.1f $hold] [format %.1f $max_needed] [format %.1f $min_needed]] "\t"]
        dict set seen $port 1
        set key [list $interface $direction $slice]
        if {![dict exists $worst_max $key] || $max_needed > [lindex [dict get $worst_max $key] 0]} {
            dict set worst_max $key [list $max_needed $port]
        }
        if {![dict exists $worst_min $key] || $min_needed < [lindex [dict get $worst_min $key] 0]} {
            dict set worst_min $key [list $min_needed $port]
        }
    }
    foreach port [dict keys $alone] {
        if {![dict exists $seen $port]} {
            judge "pin-$slice-$port" 0 "the slice has the port, $slice has no timed pin of it"
        }
    }
    foreach interface $timed {
        if {![dict exists $worst_max [list $interface input $slice]] && ![dict exists $worst_max [list $interface output $slice]]} {
            judge "interface-$slice-$interface" 0 "no timed pin of $interface at $slice in $mode mode"
        }
    }
}
close $channel

# Worst pin of each interface and direction, by instance and by row
set report $out/budgets_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "Slice port budgets met by the flat engine at $corner, $mode mode (ps, from the reference register)"
puts $channel "max is the largest outside delay that the top presents (setup), min the smallest (hold)"
puts $channel ""
puts $channel [format "clk at the flops: top %.1f, slices %.1f, reference register %s" $top_mean $slice_mean $reference]
foreach slice $slices {
    puts $channel [format "  %-10s mean %.1f, reference early %.1f, late %.1f" $slice $mean_of($slice) $reference_early($slice) $reference_late($slice)]
}
puts $channel ""
puts $channel [format "%-13s %-6s %-10s %9s  %-18s %9s  %-18s" interface dir instance max pin min pin]
foreach interface $timed {
    foreach direction {input output} {
        set rows {near {} far {}}
        foreach slice $slices {
            set key [list $interface $direction $slice]
            if {![dict exists $worst_max $key]} {
                continue
            }
            lassign [dict get $worst_max $key] max max_pin
            lassign [dict get $worst_min $key] min min_pin
            puts $channel [format "%-13s %-6s %-10s %9.1f  %-18s %9.1f  %-18s" $interface $direction $slice $max $max_pin $min $min_pin]
            dict lappend rows [expr {$slice in $near_row ? "near" : "far"}] [list $max $min $slice]
        }
        foreach row {near far} {
            set values [dict get $rows $row]
            if {![llength $values]} {
                continue
            }
            set max [lindex [lsort -real -decreasing -index 0 $values] 0]
            set min [lindex [lsort -real -increasing -index 1 $values] 0]
            puts $channel [format "%-13s %-6s %-10s %9.1f  %-18s %9.1f  %-18s" $interface $direction "$row row" \
                [lindex $max 0] "([lindex $max 2])" [lindex $min 1] "([lindex $min 2])"]
            puts [format "FIGURE budget_%s_%s_%s_%s_%s max %.1f ps at %s min %.1f ps at %s" [string tolower $corner] $mode \
                $interface $direction $row [lindex $max 0] [lindex $max 2] [lindex $min 1] [lindex $min 2]]
        }
    }
}
close $channel

judge "flat-$mode-[string tolower $corner]" [expr {[dict size $worst_max] > 0}] "[dict size $worst_max] interface sides of the eight slices timed, see $report"
puts [expr {$failures ? "port_budgets: $failures failed" : "port_budgets: all passed"}]
exit [expr {$failures ? 1 : 0}]
