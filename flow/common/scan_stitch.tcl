# Scan stitching by location, after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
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

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands, upwards or downwards
proc band_order {flops band direction} {
    set banded {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        lappend banded [list [expr {int($y / $band)}] $x $inst]
    }
    set order {}
    set bands [lsort -integer -unique [lmap entry $banded {lindex $entry 0}]]
    if {$direction eq "down"} {
        set bands [lreverse $bands]
    }
    set east 1
    foreach band_index $bands {
        set row [lsearch -all -inline -index 0 -integer $banded $band_index]
        set row [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $row]
        foreach entry $row {
            lappend order [lindex $entry 2]
        }
        set east [expr {!$east}]
    }
    return $order
}

proc first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Gate of each chain's end
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$scan_out_gate_master eq "NULL"} {
    error "no AND2x2_ASAP7_75t_R in the libraries"
}
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    error "scan_en drives nothing"
}

# Scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$inst getName] is clocked by '$clock', which has no chains"
    }
    dict lappend by_clock $clock $inst
}

# Each clock's scan flops are cut into vertical strips of equal count, one a
# chain. A chain climbs the west half of its strip band by band and comes down
# the east half, so both of its ends lie near the scan pins on the south edge.
set band [expr {round($scan_band * $dbu)}]
set report {}
dict for {clock indexes} $scan_chains {
    if {![dict exists $by_clock $clock]} {
        error "no scan flops on clock $clock"
    }
    set flops [lsort -integer -index 0 [lmap inst [dict get $by_clock $clock] {list [lindex [flop_center $inst] 0] $inst}]]
    set count [llength $flops]
    set chains [llength $indexes]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lmap entry [lrange $flops $first $last] {lindex $entry 1}]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [band_order [lrange $strip 0 [expr {$half - 1}]] $band up] \
            [band_order [lrange $strip $half end] $band down]]

        # No chain ends on a synchroniser's first stage.
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && [first_stage [lindex $order $end] $scan_sync_first]} {
            incr end -1
        }
        if {$end < 0} {
            error "chain $chain of $clock holds only synchroniser first stages"
        }
        set tail [lindex $order $end]
        set order [lreplace $order $end $end]
        lappend order $tail

        # scan_in to the first SI
        set index [lindex $indexes $chain]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "no scan_in or scan_out port for chain $index"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }

        # Each QN to the next SI. The kit's scan flops have QN only, so every
        # stage of a chain inverts.
        set stage 0
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${index}_$stage"]
                $output connect $net
            }
            incr stage
        }

        # The last QN reaches scan_out through an AND with scan_en, whose
        # tie-off goes. The last flop may have no reset, so without the gate
        # scan_out would be unknown after reset in functional mode, where the
        # RTL ties it low.
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $scan_enable_net
        set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
        [$gate findITerm Y] connect $gated_net
        $scan_out connect $gated_net
        lassign [flop_center [lindex $order end]] gate_x gate_y
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        set dangling [list $tie_net]
        while {[llength $dangling]} {
            set dangling [lassign $dangling old]
            if {$old eq "NULL" || [$old getBTermCount] > 0} {
                continue
            }
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads} {
                continue
            }
            set driver [$old getFirstOutput]
            odb::dbNet_destroy $old
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend dangling [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $inst
            }
        }
        lappend report [list $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

global_connect

puts "Scan chains:"
foreach entry $report {
    lassign $entry index clock length head tail
    puts [format "  chain %d  clock %s  %d flops  %s .. %s" $index $clock $length $head $tail]
}
