# clk scan chains stitched again in clock-leaf order, after the tree

# Placement stitched the chains by location, so a shift path could join two
# flops of far apart leaves and needed hold cells against their skew. Here
# each chain takes its flops leaf by leaf, and where it passes from one leaf
# to the next a lockup latch, open while the clock is low and clocked from
# the leaf it leaves, holds the bit for half a cycle. The chains keep their
# scan_in and scan_out ports and their ends' buffers.

set latch_master [[ord::get_db] findMaster $lockup_latch]
if {$latch_master eq "NULL"} {
    error "no $lockup_latch in the libraries"
}

proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc first_stage {inst} {
    foreach pattern $::scan_sync_first {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# A buffer or inverter on the way to scan_out can also drive logic, as the
# repair shares them. The chain's old tail is cut in front of the first net
# with another load, or that load would see the new last flop.
proc signal_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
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
        if {[$inst findITerm GCLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } elseif {[repeater $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The port's buffers and the crossing nets are kept from repair. The pins
# and nets that the stitch has to move are freed, and kept again at the end.
set loosened {}
proc loosen {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::loosened $object
    }
}

# Ends of each chain: the net that reaches the first SI from scan_in, through
# the port's buffers and the repair's inverter pairs, and the input on the
# last QN of the way to the gate in front of scan_out
set ends [dict create]
foreach index [dict get $scan_chains clk] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head_net ""
    for {set depth 0} {$depth < 32 && $head_net eq ""} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set head_net $net
            } elseif {[repeater [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$head_net eq ""} {
            if {$next eq ""} {
                error "scan_in\[$index\] reaches no scan flop"
            }
            set net $next
        }
    }
    set gate [$block findInst scan_out_gate_$index]
    if {$head_net eq "" || $gate eq "NULL"} {
        error "chain $index has no head or no end gate"
    }
    set tail_input [$gate findITerm A]
    set cut ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$tail_input getNet]
        set driver [[$net getFirstOutput] getInst]
        if {$cut eq "" && [signal_loads $net] > 1} {
            set cut $tail_input
        }
        if {![repeater $driver]} {
            break
        }
        set tail_input [$driver findITerm A]
    }
    if {![string match SDF* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] is not reached from a scan flop"
    }
    if {$cut ne ""} {
        set tail_input $cut
    }
    dict set ends $index [list $head_net $tail_input]
}

# The clk scan flops by leaf, the net at their clock pin. Every SI is taken
# off its net, and buffers and inverters that then drive nothing go.
set leaves [dict create]
set emptied {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [clock_port [$inst findITerm CLK]] ne "clk"} {
        continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    set scan_input [$inst findITerm SI]
    lappend emptied [$scan_input getNet]
    loosen [$scan_input getNet]
    $scan_input disconnect
}
foreach index [dict keys $ends] {
    lassign [dict get $ends $index] head_net tail_input
    loosen $head_net
    loosen [$tail_input getInst]
    loosen [$tail_input getNet]
    lappend emptied [$tail_input getNet]
    $tail_input disconnect
}

# Leaves west to east, cut into runs of equal count, one a chain. A chain
# climbs the west half of its run stripe by stripe and comes down the east
# half, so that both of its ends lie at the foot of the band.
set entries {}
dict for {leaf flops} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [inst_center $inst] 0}]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $flops {lindex [inst_center $inst] 1}]] / [llength $flops]}]
    lappend entries [list $x $y $leaf [lsort -integer -index 0 [lmap inst $flops {list [lindex [inst_center $inst] 0] $inst}]]]
}
set entries [lsort -integer -index 0 $entries]
set total [tcl::mathop::+ {*}[lmap entry $entries {llength [lindex $entry 3]}]]
set indexes [dict get $scan_chains clk]
set runs [dict create]
set chain 0
set taken 0
foreach entry $entries {
    lassign $entry x y leaf flops
    while {[llength $flops]} {
        set room [expr {($chain + 1) * $total / [llength $indexes] - $taken}]
        set part [lrange $flops 0 [expr {$room - 1}]]
        set flops [lrange $flops $room end]
        dict lappend runs $chain [list $x $y $leaf [lmap pair $part {lindex $pair 1}]]
        incr taken [llength $part]
        if {$taken == ($chain + 1) * $total / [llength $indexes]} {
            incr chain
        }
    }
}

proc stripe_order {parts stripe direction} {
    set order {}
    set rows [dict create]
    foreach part $parts {
        dict lappend rows [expr {int([lindex $part 1] / $stripe)}] $part
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 0 [expr {$east ? "-increasing" : "-decreasing"}] [dict get $rows $key]]
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# Within a leaf, each next flop is the nearest one left
proc leaf_order {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [inst_center [lindex $flops $i]] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        lassign [inst_center $inst] x y
    }
    return $order
}

set stripe [expr {round($scan_band * $dbu)}]
set latches 0
set report {}
for {set chain 0} {$chain < [llength $indexes]} {incr chain} {
    set index [lindex $indexes $chain]
    lassign [dict get $ends $index] head_net tail_input
    set parts [lsort -integer -index 0 [dict get $runs $chain]]
    set half [expr {[llength $parts] / 2}]
    set parts [concat [stripe_order [lrange $parts 0 [expr {$half - 1}]] $stripe up] \
        [stripe_order [lrange $parts $half end] $stripe down]]

    # Flops in order, leaf by leaf
    lassign [inst_center [lindex $parts 0 3 0]] x y
    set order {}
    foreach part $parts {
        set flops [leaf_order [lindex $part 3] $x $y]
        lappend order {*}[lmap inst $flops {list $inst [lindex $part 2]}]
        lassign [inst_center [lindex $flops end]] x y
    }

    # No leaf ends on a synchroniser's first stage, because its output would
    # then feed a lockup latch or scan_out besides its second stage. The
    # leaf's last other flop moves behind it.
    for {set i 0} {$i < [llength $order]} {incr i} {
        set leaf [lindex $order $i 1]
        if {$i + 1 < [llength $order] && [lindex $order [expr {$i + 1}] 1] eq $leaf} {
            continue
        }
        if {![first_stage [lindex $order $i 0]]} {
            continue
        }
        set other $i
        while {$other >= 0 && [lindex $order $other 1] eq $leaf && [first_stage [lindex $order $other 0]]} {
            incr other -1
        }
        if {$other < 0 || [lindex $order $other 1] ne $leaf} {
            error "a leaf of chain $index holds only synchroniser first stages"
        }
        set moved [lindex $order $other]
        set order [linsert [lreplace $order $other $other] $i $moved]
    }

    # Links: QN to the next SI within a leaf, through a lockup latch from one
    # leaf to the next
    set net $head_net
    set leaf ""
    set crossings 0
    foreach entry $order {
        lassign $entry inst inst_leaf
        if {$leaf ne "" && $inst_leaf ne $leaf} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [$block findNet $leaf]
            set net [odb::dbNet_create $block scan_lockup_${latches}_net]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr latches
            incr crossings
        }
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            $output connect $net
        }
        set leaf $inst_leaf
        set previous $inst
    }
    $tail_input connect $net
    lappend report [format "  chain %d  %d flops  %d leaves  %s .. %s" $index [llength $order] [expr {$crossings + 1}] \
        [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# Buffers and inverters left without a load, and their nets
set removed 0
set gone [dict create]
while {[llength $emptied]} {
    set emptied [lassign $emptied net]
    if {$net eq "NULL" || [dict exists $gone $net] || [$net getBTermCount]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads || ($driver ne "NULL" && ![repeater [$driver getInst]])} {
        continue
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        lappend emptied [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
}
foreach object $loosened {
    if {![dict exists $gone $object]} {
        $object setDoNotTouch 1
    }
}
global_connect

puts "Scan chains in leaf order, $latches lockup latches, $removed buffers and inverters removed:"
puts [join $report "\n"]
