# Floorplan and scan targets of the placed counter_slice (CHECK_DB) and its settings

source flow/slice/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Targets. The placed slice stands a few points under the 53% that the routed
# slice must reach, since the clock tree and hold buffers come later.
set utilization_range {45.0 55.0}
set aspect_range {1.05 1.18}
set least_halo 2.0
set least_column 20.0
set chain_count 4
set chain_spread 1.10
set expected_north {
    clk rst_n
    req_valid req_line req_index req_reads req_writes req_sweep req_halve req_credit
    fill_req_valid fill_req_line fill_req_credit
    fill_valid fill_data fill_credit
    wb_valid wb_line wb_sweep wb_data wb_credit
    tag_error
}
set expected_south_prefixes {scan_en scan_in scan_out}
set spare_reach 8.0
set limits_file signoff/counter_slice.limits.toml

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

# A check that stops on an error fails.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        judge $name 0 "could not be judged: $message"
    }
}

proc um {value} {
    expr {$value / $::dbu}
}

proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    $layer getRoutingLevel
}

set die [$block getDieArea]
set core [$block getCoreArea]

check outline {
    set width [um [$die dx]]
    set height [um [$die dy]]
    set aspect [expr {$height / $width}]
    judge outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001
        && $aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
        [format "die %.3f x %.3f um, height over width %.3f (settings %.3f x %.3f, aspect %s to %s)" \
            $width $height $aspect $die_width $die_height {*}$aspect_range]
}

check placement {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    judge placement [expr {$unplaced == 0 && [llength [$block getInsts]] > 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"
}

check utilization {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set area [expr {[um [$box dx]] * [um [$box dy]]}]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    judge utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
        [format "%.1f%% of %.0f um2 (cells and taps %.0f, macros %.0f; placed range %s to %s%%)" \
            $utilization $core_area $cell_area $macro_area {*}$utilization_range]
}

# Macros by master
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}

# The side of a macro that its signal pins face
proc pin_side {inst} {
    set box [$inst getBBox]
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no clk pin"
    }
    set pin [$iterm getBBox]
    set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$middle - [$box xMin] < [$box xMax] - $middle} {
        return west
    }
    return east
}

check macros {
    set data [lsort -integer -index 0 [lmap inst [dict get $macros $data_sram] {list [[$inst getBBox] xMin] $inst}]]
    set tags [lsort -integer -index 0 [lmap inst [dict get $macros $tag_sram] {list [[$inst getBBox] xMin] $inst}]]
    set problems {}
    if {[llength $data] != 4 || [llength $tags] != 2} {
        lappend problems "[llength $data] data and [llength $tags] tag SRAMs"
    }
    foreach entry [concat $data $tags] {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "[$inst getName] is [$inst getPlacementStatus]"
        }
        foreach {value grid axis} [list [$box xMin] $macro_grid_x x [$box yMin] $macro_grid_y y] {
            set steps [expr {[um $value] / $grid}]
            if {abs($steps - round($steps)) > 1e-6} {
                lappend problems "[$inst getName] off the $axis grid of $grid um"
            }
        }
    }
    # Pairs of data SRAMs face their logic column.
    foreach {west east} [lmap entry $data {lindex $entry 1}] {
        if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
            lappend problems "[$west getName] and [$east getName] do not face each other ([$west getOrient] [$east getOrient])"
        }
        set column [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$column < $least_column} {
            lappend problems [format "column between [$west getName] and [$east getName] is %.1f um" $column]
        }
        foreach inst [list $west $east] {
            if {[um [expr {[[$inst getBBox] yMin] - [$core yMin]}]] > $macro_grid_y} {
                lappend problems "[$inst getName] is not on the south edge"
            }
        }
    }
    set outer_west [lindex $data 0 1]
    set outer_east [lindex $data end 1]
    if {[um [expr {[[$outer_west getBBox] xMin] - [$core xMin]}]] > $macro_grid_x
        || [um [expr {[$core xMax] - [[$outer_east getBBox] xMax]}]] > $macro_grid_x} {
        lappend problems "the outer data SRAMs are not flush with the core"
    }
    # Tag SRAMs face each other above the data SRAMs.
    lassign [lmap entry $tags {lindex $entry 1}] west east
    if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
        lappend problems "tag SRAMs do not face each other ([$west getOrient] [$east getOrient])"
    }
    foreach inst [list $west $east] {
        if {[[$inst getBBox] yMin] <= [[$outer_west getBBox] yMax]} {
            lappend problems "[$inst getName] is not above the data SRAMs"
        }
    }
    set orientations [lmap entry [concat $data $tags] {[lindex $entry 1] getOrient}]
    judge macros [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "data SRAMs [lrange $orientations 0 3], tag SRAMs [lrange $orientations 4 5], on grid"}]
}

check keep-outs {
    set problems {}
    if {$macro_halo < $least_halo} {
        lappend problems "halo setting $macro_halo um is under $least_halo um"
    }
    set halo [expr {round($least_halo * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach entry $boxes {
            lassign $entry name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                incr intruders
                if {$intruders <= 5} {
                    lappend problems "[$inst getName] inside the keep-out of $name"
                }
            }
        }
    }
    judge keep-outs [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "$intruders cells: [join $problems {; }]" : "no cell within $least_halo um of a macro"}]
}

# Pins: side and position of each signal port
set pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        dict set pins [$bterm getName] [list none 0 ""]
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer ""
    foreach shape [[lindex $bpins 0] getBoxes] {
        set layer [[$shape getTechLayer] getName]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side inside
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    dict set pins [$bterm getName] [list $side $x $layer]
}

proc expand {names} {
    set ports {}
    foreach name $names {
        set bits {}
        dict for {port entry} $::pins {
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
                lappend bits [list $index $port]
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

check pin-sides {
    set problems {}
    set count [dict create north 0 south 0]
    dict for {port entry} $pins {
        lassign $entry side x layer
        set scan [expr {[lsearch -exact $expected_south_prefixes [regsub {\[.*} $port ""]] >= 0}]
        set wanted [expr {$scan ? "south" : "north"}]
        if {$side ne $wanted} {
            lappend problems "$port on $side"
        } else {
            dict incr count $side
        }
    }
    judge pin-sides [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[dict get $count north] pins north, [dict get $count south] scan pins south"}]
}

check pin-order {
    set problems {}
    if {[lrange $north_pins 0 end] ne [lrange $expected_north 0 end]} {
        lappend problems "the settings list the north pins in another order"
    }
    set expected [concat [expand $expected_north]]
    set placed [lmap entry [lsort -integer -index 1 [lmap port $expected {list $port [lindex [dict get $pins $port] 1]}]] {lindex $entry 0}]
    if {[lrange $placed 0 end] ne [lrange $expected 0 end]} {
        set first [lsearch -exact -not [lmap a $placed b $expected {expr {$a eq $b}}] 1]
        lappend problems "north pin [lindex $placed $first] stands where [lindex $expected $first] belongs"
    }
    set south [concat $south_pins_west $south_pins_east]
    set placed [lmap entry [lsort -integer -index 1 [lmap port $south {list $port [lindex [dict get $pins $port] 1]}]] {lindex $entry 0}]
    if {[lrange $placed 0 end] ne [lrange $south 0 end]} {
        lappend problems "south pins run $placed"
    }
    judge pin-order [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems "; "] : "[llength $expected] north pins west to east as listed, south [join $south { }]"}]
}

check routing-layers {
    set problems {}
    set limits [open $limits_file]
    set text [read $limits]
    close $limits
    if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $text -> top_layer] || ![regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $text -> top_supply]} {
        error "no top_layer or top_supply_layer in $limits_file"
    }
    if {$max_routing_layer ne $top_layer} {
        lappend problems "max_routing_layer $max_routing_layer, the specification's $top_layer"
    }
    if {$supply_pin_layer ne $top_supply} {
        lappend problems "supply pins on $supply_pin_layer, the specification's $top_supply"
    }
    set top_level [layer_level $top_layer]
    dict for {port entry} $pins {
        set layer [lindex $entry 2]
        if {$layer eq "" || [layer_level $layer] > $top_level} {
            lappend problems "$port on '$layer'"
        }
    }
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set layers {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > [layer_level $top_supply]} {
                    lappend problems "$net_name wire on [$layer getName]"
                }
            }
        }
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    lappend pin_layers [[$shape getTechLayer] getName]
                }
            }
        }
        if {[lsort -unique $pin_layers] ne [list $top_supply]} {
            lappend problems "$net_name pins on '[lsort -unique $pin_layers]'"
        }
    }
    judge routing-layers [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 9] "; "] : "signals to $top_layer, pins and grid to $top_supply, supply pins on $top_supply"}]
}

# Spare cells for the late change, which stay off the scan chains
proc spare {inst} {
    regexp {^spare_(west|east)_\d+$} [$inst getName]
}

# Scan chains, traced from each scan_in through buffers and pairs of inverters
proc buffered_sinks {net} {
    set sinks {}
    set ports {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets [list $next [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]]
                }
            } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                # A chain's end gate, which passes the chain while scan_en is high
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets [list $next $inverted]
                }
            } else {
                lappend sinks [list $inst [[$iterm getMTerm] getName] $inverted]
            }
        }
    }
    list $sinks $ports
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

check chains {
    set problems {}
    set seen [dict create]
    set lengths {}
    set chain_clocks {}
    dict for {clock indexes} $scan_chains {
        foreach index $indexes {
            lappend chain_clocks $index $clock
        }
    }
    if {[dict size $chain_clocks] != $chain_count} {
        lappend problems "[dict size $chain_clocks] chains in the settings"
    }
    dict for {index clock} $chain_clocks {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            lappend problems "scan_in\[$index\] drives nothing"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set clocks {}
        set last ""
        while 1 {
            lassign [buffered_sinks $net] sinks ports
            set scan_sinks [lsearch -all -inline -index 1 -exact $sinks SI]
            if {[llength $scan_sinks] == 0} {
                if {[lsearch -exact -index 0 $ports "scan_out\[$index\]"] < 0} {
                    lappend problems "chain $index ends after $length flops without reaching scan_out\[$index\]"
                }
                break
            }
            if {[llength $scan_sinks] > 1} {
                lappend problems "chain $index forks after $length flops"
                break
            }
            lassign [lindex $scan_sinks 0] inst pin inverted
            if {$inverted} {
                lappend problems "chain $index is inverted by the repair before [$inst getName]"
            }
            if {[dict exists $seen [$inst getName]]} {
                lappend problems "[$inst getName] is in two chains or a loop"
                break
            }
            dict set seen [$inst getName] $index
            lappend clocks [clock_root [$inst findITerm CLK]]
            set last $inst
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $index stops at [$inst getName], whose QN is open"
                break
            }
        }
        set clocks [lsort -unique $clocks]
        if {$clocks ne [list $clock]} {
            lappend problems "chain $index runs on clocks '$clocks', not $clock"
        }
        if {$last ne ""} {
            foreach pattern $scan_sync_first {
                if {[string match $pattern [$last getName]]} {
                    lappend problems "chain $index ends on synchroniser stage [$last getName]"
                }
            }
        }
        lappend lengths $length
    }
    # Every flop is a scan flop on a chain.
    set flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[spare $inst]} {
            continue
        }
        if {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend problems "[$inst getName] ($master) is no scan flop"
        } elseif {[string match SDF* $master]} {
            incr flops
            if {![dict exists $seen [$inst getName]]} {
                lappend problems "[$inst getName] is on no chain"
            }
        }
    }
    if {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] > 0} {
        set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > $chain_spread} {
            lappend problems [format "chain lengths %s differ by %.2f" $lengths $spread]
        }
    }
    judge chains [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$chain_count chains of $lengths flops, $flops scan flops, one clock each"}]
}

check scan-enable {
    lassign [buffered_sinks [[$block findBTerm scan_en] getNet]] sinks ports
    set reached [dict create]
    foreach sink $sinks {
        lassign $sink inst pin inverted
        if {$pin eq "SE" && !$inverted} {
            dict set reached [$inst getName] 1
        }
    }
    set missing 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![spare $inst] && ![dict exists $reached [$inst getName]]} {
            incr missing
        }
    }
    judge scan-enable [expr {$missing == 0}] "$missing scan flops with SE off scan_en, [dict size $reached] on it"
}

# Spares: the settings' count of each cell in both logic columns, every input
# on a tie cell of its own, clock pins on the clock port and outputs open.
# Each group stands beside the data SRAMs, within reach of the point of its
# column nearest to the centre of counter_update's cells there. That point is
# the centre itself while the logic fills the column, and the top of the
# column when the placer puts the logic above the SRAMs.
check spares {
    set problems {}
    set data [lsort -integer -index 0 [lmap inst [dict get $macros $data_sram] {list [[$inst getBBox] xMin] $inst}]]
    if {[llength $data] != 4} {
        error "[llength $data] data SRAMs"
    }
    set columns {}
    foreach {west east} [lmap entry $data {lindex $entry 1}] name {west east} {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        dict set columns $name [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
            [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
    }
    set logic {}
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[string match u_counter_update* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            dict for {name column} $columns {
                lassign $column x0 y0 x1 y1
                if {[$box xCenter] > $x0 && [$box xCenter] < $x1} {
                    dict lappend logic $name [list [$box xCenter] [$box yCenter]]
                }
            }
        } elseif {[spare $inst]} {
            dict lappend found [lindex [split [$inst getName] _] 1] $inst
        }
    }
    set wanted 0
    set counted 0
    set tied 0
    set clocked 0
    set groups {}
    dict for {name column} $columns {
        lassign $column x0 y0 x1 y1
        set insts [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
        incr counted [llength $insts]

        # Count by cell, and the names that the placement gave
        set by_master {}
        foreach inst $insts {
            dict incr by_master [[$inst getMaster] getName]
        }
        set index 0
        set counts {}
        dict for {master count} $spare_cells {
            set have [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : 0}]
            if {$have != $count} {
                lappend counts "$have of $count $master"
            }
            incr index $count
        }
        dict for {master count} $by_master {
            if {![dict exists $spare_cells $master]} {
                lappend counts "$count $master, which the settings do not list"
            }
        }
        if {[llength $counts]} {
            lappend problems "the $name column holds [join $counts {, }]"
        }
        incr wanted $index
        set missing {}
        for {set i 0} {$i < $index} {incr i} {
            if {[$block findInst "spare_${name}_$i"] eq "NULL"} {
                lappend missing "spare_${name}_$i"
            }
        }
        if {[llength $missing]} {
            lappend problems "[llength $missing] of the $name column missing ([join [lrange $missing 0 2] {, }][expr {[llength $missing] > 3 ? ", ..." : ""}])"
        }
        if {![llength $insts]} {
            continue
        }

        # Distance from the point of the column nearest to the centre of
        # counter_update's cells there
        if {![dict exists $logic $name]} {
            lappend problems "no cell of u_counter_update in the $name column"
            continue
        }
        set points [dict get $logic $name]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set anchor_x [expr {min(max($centre_x, $x0), $x1)}]
        set anchor_y [expr {min(max($centre_y, $y0), $y1)}]

        set farthest 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
            set distance [um [expr {hypot($x - $anchor_x, $y - $anchor_y)}]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $spare_reach} {
                lappend problems [format "%s stands %.1f um from (%.1f, %.1f)" [$inst getName] $distance [um $anchor_x] [um $anchor_y]]
            }
            if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
                lappend problems "[$inst getName] is outside the $name column"
            }
            if {![$inst isPlaced]} {
                lappend problems "[$inst getName] is not placed"
            }
            set sequential [[$inst getMaster] isSequential]
            if {!$sequential && ![$inst isDoNotTouch]} {
                lappend problems "[$inst getName] is not dont_touch"
            }

            # Pins: tied inputs, clock from the port, open outputs
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set net [$iterm getNet]
                set pin "[$inst getName]/[$mterm getName]"
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK"} {
                    if {[clock_root $iterm] ne $spare_clock} {
                        lappend problems "$pin is not clocked from $spare_clock"
                    } else {
                        incr clocked
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie} {
                        lappend problems "$pin is not on a $spare_tie"
                    } elseif {[llength [$net getITerms]] != 2} {
                        lappend problems "$pin shares its tie cell"
                    } elseif {![[$driver getInst] isDoNotTouch]} {
                        lappend problems "the tie cell of $pin is not dont_touch"
                    } else {
                        incr tied
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend problems "$pin drives [$net getName]"
                }
            }
        }
        lappend groups [format "%s within %.1f um of (%.1f, %.1f), %.1f um from the centre of %d cells" \
            $name $farthest [um $anchor_x] [um $anchor_y] \
            [um [expr {hypot($centre_x - $anchor_x, $centre_y - $anchor_y)}]] [llength $points]]
    }
    if {!$counted} {
        lappend problems "no spare cell"
    }
    judge spares [expr {![llength $problems]}] [expr {[llength $problems]
        ? "[llength $problems] problems: [join [lrange $problems 0 9] {; }]"
        : [format "%d of %d spare cells, %d inputs on tie cells, %d clock pins on %s, outputs open; %s (reach %.1f um)" \
            $counted $wanted $tied $clocked $spare_clock [join $groups "; "] $spare_reach]}]
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
