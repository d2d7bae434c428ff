# Layout targets of a routed level that sign-off leaves to us (TARGET_LEVEL slice or top)

set level $::env(TARGET_LEVEL)
set failures 0
set checks 0

proc judge {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc figure {name value unit} {
    puts [format "FIGURE %s %s %s" $name $value $unit]
}

# A check that stops on an error fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        judge $name 0 "could not be judged: $message"
    }
}

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
    expr {$value / $::dbu}
}

# Clock figures at SS, propagated, with the routed parasitics. The SDC's port
# helper counts budgets from the tree, so it is told the tree is built. A
# sink's insertion is the midpoint of its early and late arrival, as the
# helper takes it, and the skew is the spread of that over the flops.
proc read_timing {} {
    set ::clock_tree_built 1
    foreach lib $::env(TARGET_LIBS) {
        read_liberty $lib
    }
    read_sdc $::env(TARGET_SDC)
    read_spef $::env(TARGET_SPEF)
    set_propagated_clock [all_clocks]
}

# {flops {..} macros {..} blocks {..}}: insertion of each kind of sink in ps
proc insertion {clock} {
    set sinks [dict create flops {} macros {} blocks {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set cell [get_property [$pin instance] ref_name]
        set kind flops
        if {[string match fakeram* $cell]} {
            set kind macros
        } elseif {$cell eq "counter_slice"} {
            set kind blocks
        }
        dict lappend sinks $kind [expr {($early + $late) / 2.0}]
    }
    if {![llength [dict get $sinks flops]]} {
        error "no flop on clock [get_name $clock]"
    }
    return $sinks
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $mean $high [expr {$high - $low}]
}

if {$level eq "slice"} {
    # The slice's share of each crossing with the top is the cycle less the
    # 650 ps that the top keeps. If the top's tree could not give the slice
    # pin its clock early, the whole insertion would shift the slice's
    # registers against the top's, so it must fit in that share.
    source flow/slice/settings.tcl
    set period 1000.0
    set top_share 650.0
    check clock {
        read_timing
        set sinks [insertion [get_clocks clk]]
        lassign [spread [dict get $sinks flops]] low mean high skew
        figure clk_insertion_ss [format "%.1f %.1f %.1f" $low $mean $high] "ps (least, mean and most over [llength [dict get $sinks flops]] flops)"
        figure clk_skew_ss [format %.1f $skew] ps
        if {[llength [dict get $sinks macros]]} {
            lassign [spread [dict get $sinks macros]] macro_low macro_mean macro_high
            figure clk_insertion_ss_sram [format "%.1f %.1f %.1f" $macro_low $macro_mean $macro_high] "ps ([llength [dict get $sinks macros]] SRAMs)"
        }
        set bound [expr {$period - $top_share}]
        judge clk-insertion [expr {$high <= $bound}] [format "%.1f to %.1f ps at the flops, bound %.0f ps, the slice's share of a crossing" $low $high $bound]
        judge clk-skew [expr {$skew <= $clock_max_skew}] [format "%.1f ps over the flops, bound %s ps, the tree's own setting" $skew $clock_max_skew]
    }
} elseif {$level eq "top"} {
    source flow/top/settings.tcl
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "counter_slice"} {
            lappend slices $inst
        }
    }

    # Outline: 3:2 with the long side north, within one row pair of height
    check outline {
        set width [um [$die dx]]
        set height [um [$die dy]]
        set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
        set error_um [expr {$height - 2.0 * $width / 3.0}]
        figure top_outline [format "%.3f x %.3f" $width $height] "um (width over height [format %.4f [expr {$width / $height}]])"
        judge outline [expr {$width > $height && abs($error_um) <= 2 * $row_height}] \
            [format "%.3f x %.3f um, height %.3f um from two thirds of the width (row pair %.3f um)" \
                $width $height $error_um [expr {2 * $row_height}]]
    }

    # Channels between the slices, by row from south to north
    check channels {
        if {[llength $slices] != 8} {
            error "[llength $slices] slices placed, not 8"
        }
        set rows [dict create]
        foreach inst $slices {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
        }
        if {[dict size $rows] != 2} {
            error "slices stand in [dict size $rows] rows, not 2"
        }
        set widest_x 0.0
        set detail {}
        foreach y [lsort -integer [dict keys $rows]] {
            set row [lsort -integer -index 0 [dict get $rows $y]]
            if {[llength $row] != 4} {
                error "a row of [llength $row] slices"
            }
            for {set i 1} {$i < 4} {incr i} {
                set gap [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
                lappend detail [format "%s-%s %.3f" [lindex $row [expr {$i - 1}] 4] [lindex $row $i 4] $gap]
                set widest_x [expr {max($widest_x, $gap)}]
            }
        }
        lassign [lsort -integer [dict keys $rows]] far near
        set far_top [tcl::mathfunc::max {*}[lmap entry [dict get $rows $far] {lindex $entry 3}]]
        set near_bottom [tcl::mathfunc::min {*}[lmap entry [dict get $rows $near] {lindex $entry 2}]]
        set widest_y [um [expr {$near_bottom - $far_top}]]
        figure channel_west_east [format %.3f $widest_x] "um (widest of [join $detail {, }])"
        figure channel_between_rows [format %.3f $widest_y] um
        set limit 12.0
        judge channels [expr {$widest_x <= $limit && $widest_x >= 0 && $widest_y <= $limit && $widest_y >= 0}] \
            [format "widest %.3f um west to east, %.3f um between the rows, limit %.1f um" $widest_x $widest_y $limit]

        # Plain channels: no placed cell but taps and fill between the rows
        # of slices or between their columns
        set west [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
        set east [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
        set south [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
        set north [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
        set in_channels 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMin] >= $east || [$box xMax] <= $west || [$box yMin] >= $north || [$box yMax] <= $south} {
                continue
            }
            incr in_channels
        }
        figure channel_cells $in_channels "placed cells between the slices, taps and fill aside"
        judge plain-channels [expr {$in_channels == 0}] "$in_channels placed cells between the slices"
    }

    # Pins: the north edge west to east in the interface's order, buses from
    # bit 0 up, and every other port on the south edge
    proc bits {name width} {
        if {$width == 0} {
            return [list $name]
        }
        set names {}
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$name\[$bit\]"
        }
        return $names
    }
    set north {}
    foreach {name width} {hot_valid 0 hot_ready 0 hot_data 64} {
        lappend north {*}[bits $name $width]
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach {name width} [list sample${lane}_valid 0 sample${lane}_ready 0 sample${lane}_page 26 sample${lane}_write 0] {
            lappend north {*}[bits $name $width]
        }
    }
    foreach {name width} {fill_req_valid 0 fill_req_ready 0 fill_req_addr 21 fill_resp_valid 0 fill_resp_ready 0 fill_resp_data 512
        wb_valid 0 wb_ready 0 wb_addr 21 wb_data 512} {
        lappend north {*}[bits $name $width]
    }
    set south_groups {clk rst_n apb_clk apb_rst_n apb_* scan_*}

    check pins {
        set sides [dict create]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set bpins [$bterm getBPins]
            if {[llength $bpins] != 1} {
                dict set sides [$bterm getName] [list "[llength $bpins] pins" 0]
                continue
            }
            set box [[lindex $bpins 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } else {
                set side elsewhere
            }
            dict set sides [$bterm getName] [list $side $x]
        }
        set problems {}
        foreach port $north {
            if {![dict exists $sides $port]} {
                lappend problems "no port $port"
            } elseif {[lindex [dict get $sides $port] 0] ne "north"} {
                lappend problems "$port [lindex [dict get $sides $port] 0]"
            }
        }
        set south_count 0
        dict for {port entry} $sides {
            if {$port in $north} {
                continue
            }
            set matched 0
            foreach pattern $south_groups {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched} {
                lappend problems "$port is no interface port"
            } elseif {[lindex $entry 0] ne "south"} {
                lappend problems "$port [lindex $entry 0]"
            } else {
                incr south_count
            }
        }
        if {![llength $problems]} {
            set placed [lmap entry [lsort -integer -index 1 [lmap port $north {list $port [lindex [dict get $sides $port] 1]}]] {lindex $entry 0}]
            for {set i 0} {$i < [llength $north]} {incr i} {
                if {[lindex $placed $i] ne [lindex $north $i]} {
                    lappend problems "north pin [expr {$i + 1}] from the west is [lindex $placed $i], where [lindex $north $i] belongs"
                    break
                }
            }
        }
        figure north_pins [llength $north] "in order from [lindex $north 0] to [lindex $north end]"
        figure south_pins $south_count ""
        judge pins [expr {![llength $problems]}] \
            [expr {[llength $problems] ? [join [lrange $problems 0 5] "; "] : "[llength $north] north pins west to east in order, $south_count APB, clock, reset and scan pins south"}]
    }

    # The top's flops must meet the slices' port registers, which sit behind
    # the slice pin and the slice's own insertion (TARGET_SLICE_INSERTION, the
    # mean over its flops). So the top is held to balance, the mean insertion
    # of its own flops against that of the slices' flops, within the skew
    # bound of the slice's tree, and its own flops to that skew bound too.
    set settings [interp create]
    $settings eval {source flow/slice/settings.tcl}
    set skew_bound [$settings eval {set clock_max_skew}]
    interp delete $settings
    check clock {
        if {![info exists ::env(TARGET_SPEF)] || $::env(TARGET_SPEF) eq ""} {
            error "no routed parasitics named (TARGET_SPEF)"
        }
        if {![string is double -strict $::env(TARGET_SLICE_INSERTION)]} {
            error "no slice insertion figure (TARGET_SLICE_INSERTION)"
        }
        read_timing
        foreach clock [get_clocks {clk apb_clk}] {
            set name [get_name $clock]
            set sinks [insertion $clock]
            lassign [spread [dict get $sinks flops]] low mean high skew
            figure ${name}_insertion_ss [format "%.1f %.1f %.1f" $low $mean $high] "ps (least, mean and most over [llength [dict get $sinks flops]] top flops)"
            figure ${name}_skew_ss [format %.1f $skew] "ps over the top's flops"
            judge $name-skew [expr {$skew <= $skew_bound}] [format "%.1f ps over the top's flops, bound %s ps" $skew $skew_bound]
            if {[llength [dict get $sinks blocks]]} {
                lassign [spread [dict get $sinks blocks]] pin_low pin_mean pin_high
                set slice_mean [expr {$pin_mean + $::env(TARGET_SLICE_INSERTION)}]
                set balance [expr {$mean - $slice_mean}]
                figure ${name}_slice_pins_ss [format "%.1f %.1f %.1f" $pin_low $pin_mean $pin_high] "ps at the slices' clock pins"
                figure ${name}_balance_ss [format %.1f $balance] [format "ps, the top's flops against the slices' flops (%.1f ps)" $slice_mean]
                judge $name-insertion [expr {abs($balance) <= $skew_bound}] \
                    [format "top flops %.1f ps, slice flops %.1f ps in mean, apart by %.1f ps, bound %s ps" $mean $slice_mean $balance $skew_bound]
            }
        }
    }
} else {
    error "TARGET_LEVEL must be slice or top, not $level"
}

puts [expr {$failures ? "check_targets $level: $failures of $checks failed" : "check_targets $level: all $checks passed"}]
exit [expr {$failures ? 1 : 0}]
