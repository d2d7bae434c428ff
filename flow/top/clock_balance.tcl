# Delays that bring the branches of clk to one mean arrival, after the tree

# The tree builder balances each tap net for itself. The clock gates' trees
# and the slices' own insertion lie outside that, so the branches are evened
# out here, on the global route's parasitics. Each branch gets a chain of
# delay buffers at its root: each clock gate in front of its clock input, the
# ungated registers' tap behind its output, the slices in common in front of
# their root, and each slice behind its own driver. In front of a gate, the
# chain clocks the gate nearly as late as its registers, so that an enable
# from a port keeps the cycle: behind it, the gate's clock came about 300 ps
# early and left hot_ready about 50 ps to reach the gate. A chain behind the
# tap leaves the trunk's nets alone, because a new load on one of them had
# the global route take a slower way. The chains are trimmed by the
# threshold of their buffers.

# Late arrival at SS. It carries the constraints' late derate of 5%, so the
# slices' own insertion is scaled by the same.
set late_derate 1.05
proc late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Branches: the clock pins whose mean counts and an offset for what lies
# behind them. Registers are sorted by walking back from each clock pin to
# the first clock gate or to the ungated tap.
set branches [dict create]
set gate_pins [dict create]
set flop_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL" || [$inst getName] eq "clk_band_flops"} {
            break
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
        continue
    } elseif {[$inst getName] eq "clk_band_flops"} {
        lappend flop_pins $pin
    } else {
        dict lappend gate_pins [$inst getName] $pin
    }
}
dict set branches clk_band_flops [list $flop_pins 0.0]
dict for {gate pins} $gate_pins {
    dict set branches $gate [list $pins 0.0]
}
set slice_offset [expr {$late_derate * $slice_clock_insertion}]
set slice_branches [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clk_slice_(far|near)_} [$inst getName]]} {
        set pins [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
        dict set slice_branches [$inst getName] [list $pins $slice_offset]
    }
}
set slice_pins [concat {*}[lmap {name entry} $slice_branches {lindex $entry 0}]]

proc branch_arrival {entry} {
    lassign $entry pins offset
    expr {[late_arrival $pins] + $offset}
}

proc slices_arrival {} {
    global slice_pins slice_offset
    expr {[tcl::mathfunc::max {*}[lmap pin $slice_pins {get_property $pin arrival_max_rise}]] + $slice_offset}
}

# Chains by root, nearest the root first. A new buffer goes next to the
# root, at the middle threshold: in front of the slices' root and of a clock
# gate, behind the ungated tap and a slice's own driver.
set chains [dict create]
set delay_count 0
proc lengthen {root_name count} {
    global block chains clock_delay_cells delay_count
    set inst [$block findInst $root_name]
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set name clk_delay_$delay_count
        incr delay_count
        if {$root_name eq "clk_slice_root" || [$inst findITerm GCLK] ne "NULL"} {
            set root [$inst findITerm [expr {$root_name eq "clk_slice_root" ? "A" : "CLK"}]]
            set net [$root getNet]
            $root disconnect
            $root connect [place_clock_buffer $name [lindex $clock_delay_cells 1] $net $x $y]
        } else {
            set root [$inst findITerm Y]
            set net [$root getNet]
            $root disconnect
            set feed [odb::dbNet_create $block "${name}_in"]
            $feed setSigType CLOCK
            $root connect $feed
            place_clock_buffer $name [lindex $clock_delay_cells 1] $feed $x $y $net
        }
        dict set chains $root_name [linsert [dict get $chains $root_name] 0 $name]
    }
}

# Takes the buffer nearest the root out of a chain, in front of a clock gate
# or behind a buffer
proc shorten {root_name} {
    global block chains
    set name [lindex [dict get $chains $root_name] 0]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set root [$block findInst $root_name]
    if {[$root findITerm GCLK] ne "NULL"} {
        set clock [$root findITerm CLK]
        foreach iterm [list [$inst findITerm A] [$inst findITerm Y] $clock] {
            $iterm disconnect
        }
        $clock connect $input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    } else {
        set tap [$root findITerm Y]
        foreach iterm [list [$inst findITerm A] [$inst findITerm Y] $tap] {
            $iterm disconnect
        }
        $tap connect $output
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $input
    }
    dict set chains $root_name [lrange [dict get $chains $root_name] 1 end]
}

# Moves count buffers of a chain one threshold slower (or faster for a
# negative count); returns how many it could not move
proc shift_threshold {root_name count} {
    global block chains clock_delay_cells
    set step [expr {$count > 0 ? 1 : -1}]
    set left [expr {abs($count)}]
    foreach name [dict get $chains $root_name] {
        if {!$left} {
            break
        }
        set inst [$block findInst $name]
        set level [lsearch -exact $clock_delay_cells [[$inst getMaster] getName]]
        set next [expr {$level + $step}]
        if {$next >= 0 && $next < [llength $clock_delay_cells]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $clock_delay_cells $next]]
            incr left -1
        }
    }
    return $left
}

# Lengthens or trims each chain of the work by the delay it needs, in ps
proc adjust_chains {work} {
    global chains clock_delay_step clock_threshold_step
    dict for {name need} $work {
        if {![dict exists $chains $name]} {
            dict set chains $name {}
        }
        set whole [expr {int($need / $clock_delay_step + 0.5)}]
        if {$whole > 0} {
            lengthen $name $whole
            continue
        }
        set left [shift_threshold $name [expr {int($need / $clock_threshold_step)}]]
        if {$left && $need > 0} {
            lengthen $name 1
            shift_threshold $name -1
        } elseif {$left && $need < 0 && $name ne "clk_slice_root"} {
            shorten $name
        }
    }
}

global_route
estimate_parasitics -global_routing

# The latest branch without a chain sets the mark, counting the latest slice
# rather than their mean, so that a common delay leaves none of them after
# it. A chain in front of a clock gate loads its group's net, which can move
# the latest gate early enough to get a chain too; once every branch has one,
# the mark stays where it was.
proc mark_now {} {
    global branches chains
    set mark ""
    if {![dict exists $chains clk_slice_root]} {
        set mark [slices_arrival]
    }
    dict for {name entry} $branches {
        if {![dict exists $chains $name] || ![llength [dict get $chains $name]]} {
            set arrival [branch_arrival $entry]
            if {$mark eq "" || $arrival > $mark} {
                set mark $arrival
            }
        }
    }
    return $mark
}
set mark [mark_now]
set start [dict create]
dict for {name entry} [dict merge $branches $slice_branches] {
    dict set start $name [branch_arrival $entry]
}
puts [format "Clock balance: mark %.1f ps, late at SS" $mark]

# Each round lengthens the chains that are short by more than half a buffer,
# by whole buffers, and trims the others by threshold, or by a buffer once
# no threshold is left. A slice's own chain waits until the slices' common
# one is done.
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set now [mark_now]
    if {$now ne ""} {
        set mark [expr {max($mark, $now)}]
    }
    set work [dict create]
    set common_need [expr {$mark - [slices_arrival]}]
    if {$common_need > $clock_delay_step / 2.0} {
        dict set work clk_slice_root $common_need
        set todo $branches
    } else {
        set todo [dict merge $branches $slice_branches]
    }
    dict for {name entry} $todo {
        set need [expr {$mark - [branch_arrival $entry]}]
        set chained [expr {[dict exists $chains $name] && [llength [dict get $chains $name]]}]
        if {abs($need) > $clock_balance_tolerance && ($need > $clock_delay_step / 2.0 || $chained)} {
            dict set work $name $need
        }
    }
    if {![dict size $work]} {
        break
    }
    global_route -start_incremental
    adjust_chains $work
    global_route -end_incremental
    estimate_parasitics -global_routing
    set buffers [tcl::mathop::+ {*}[lmap {name chain} $chains {llength $chain}]]
    puts [format "Clock balance round %d: mark %.1f ps, %d branches changed, %d delay buffers in all" \
        $round $mark [dict size $work] $buffers]
}

puts "Clock branches, late at SS against the mark (ps): at the start, now, delay buffers"
dict for {name entry} [dict merge $branches $slice_branches] {
    set chain {}
    if {[dict exists $chains $name]} {
        set chain [dict get $chains $name]
    }
    puts [format "  %-58s %+7.1f %+7.1f %3d" $name [expr {[dict get $start $name] - $mark}] \
        [expr {[branch_arrival $entry] - $mark}] [llength $chain]]
}
if {[dict exists $chains clk_slice_root]} {
    puts "  slices in common: [llength [dict get $chains clk_slice_root]] delay buffers"
}

# apb_clk. The tree builder left the APB registers' tree a level deeper on
# one side, and closure run 27 read 30.9 ps of skew over its 72 registers.
# Each leaf buffer is a branch here, and the same chains bring the early
# ones to the latest.
set apb_branches [dict create]
foreach pin [all_registers -rise_clock [get_clocks apb_clk] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [[$driver getInst] getName]
    if {[dict exists $apb_branches $leaf]} {
        dict set apb_branches $leaf [list [concat [lindex [dict get $apb_branches $leaf] 0] [list $pin]] 0.0]
    } else {
        dict set apb_branches $leaf [list [list $pin] 0.0]
    }
}

proc apb_latest {} {
    global apb_branches chains
    set mark ""
    dict for {name entry} $apb_branches {
        if {![dict exists $chains $name] || ![llength [dict get $chains $name]]} {
            set arrival [branch_arrival $entry]
            if {$mark eq "" || $arrival > $mark} {
                set mark $arrival
            }
        }
    }
    return $mark
}

set apb_mark [apb_latest]
set apb_start [dict create]
dict for {name entry} $apb_branches {
    dict set apb_start $name [branch_arrival $entry]
}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set apb_mark [expr {max($apb_mark, [apb_latest])}]
    set work [dict create]
    dict for {name entry} $apb_branches {
        set need [expr {$apb_mark - [branch_arrival $entry]}]
        set chained [expr {[dict exists $chains $name] && [llength [dict get $chains $name]]}]
        if {abs($need) > $clock_balance_tolerance && ($need > $clock_delay_step / 2.0 || $chained)} {
            dict set work $name $need
        }
    }
    if {![dict size $work]} {
        break
    }
    global_route -start_incremental
    adjust_chains $work
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "apb_clk balance round %d: mark %.1f ps, %d branches changed" $round $apb_mark [dict size $work]]
}

set apb_delays 0
set apb_before {}
set apb_after {}
dict for {name entry} $apb_branches {
    if {[dict exists $chains $name]} {
        incr apb_delays [llength [dict get $chains $name]]
    }
    lappend apb_before [dict get $apb_start $name]
    lappend apb_after [branch_arrival $entry]
}
puts [format "apb_clk leaves, late at SS: %.1f to %.1f ps at the start, %.1f to %.1f ps now, %d delay buffers on %d leaves" \
    [tcl::mathfunc::min {*}$apb_before] [tcl::mathfunc::max {*}$apb_before] \
    [tcl::mathfunc::min {*}$apb_after] [tcl::mathfunc::max {*}$apb_after] $apb_delays [dict size $apb_branches]]

# Repair leaves the trunk and its delays alone.
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|band|slice|delay)_} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
