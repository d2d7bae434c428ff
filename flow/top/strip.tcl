# Cells of the south strip. The strip is an exclusive region: it holds the
# cells named by strip_seeds, the buffer of each south input port and the
# gates whose loads all lie in the strip, on the south edge or on the south
# edges of the slices (their scan pins). All other cells go to the band,
# because the far row's north pins are about as close to the strip's rows as
# to the band's, and logic for the far row left in the strip doubles its wires.

# Whether every load of the cell's outputs is a member, a south port or a pin
# on the south half of a slice
proc loads_south {inst members south_nets} {
    set loads 0
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {![$output isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[$net getBTermCount]} {
            if {![dict exists $south_nets [$net getName]]} {
                return 0
            }
            incr loads
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            incr loads
            set load_inst [$load getInst]
            if {[dict exists $members [$load_inst getName]]} {
                continue
            }
            if {[[$load_inst getMaster] isBlock] && [$load_inst isPlaced]
                && [[$load getBBox] yMax] < [[$load_inst getBBox] yCenter]} {
                continue
            }
            return 0
        }
    }
    expr {$loads > 0}
}

proc strip_members {block seeds} {
    set die_middle [expr {[[$block getDieArea] yMax] / 2}]
    set south_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [[$bterm getBBox] yMax] < $die_middle} {
            dict set south_nets [$net getName] 1
        }
    }

    set members {}
    set queue {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(band|channel)_drive_} [$inst getName]]} {
            continue
        }
        set join 0
        foreach pattern $seeds {
            if {[string match $pattern [$inst getName]]} {
                set join 1
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $south_nets [$net getName]]
                && [$net getITermCount] == 1} {
                set join 1
            }
        }
        if {!$join && ![$master isSequential] && [loads_south $inst {} $south_nets]} {
            set join 1
        }
        if {$join} {
            dict set members [$inst getName] $inst
            lappend queue $inst
        }
    }

    # Gates whose loads are all members or south ports join too, back
    # through their input cones as far as the registers. Clock nets count,
    # so that the tree's buffers of the strip's registers stay with them.
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set candidate [$driver getInst]
            set master [$candidate getMaster]
            if {[dict exists $members [$candidate getName]] || [$master isBlock] || [$master getType] ne "CORE"
                || [$master isSequential] || [regexp {^(band|channel)_drive_} [$candidate getName]]} {
                continue
            }
            set inside [loads_south $candidate $members $south_nets]
            if {$inside} {
                dict set members [$candidate getName] $candidate
                lappend queue $candidate
            }
        }
    }
    return $members
}

# Puts the members, with the strip's buffers of drive_crossings below, into
# the region and moves cells that are on the wrong side onto the nearest row
# of their own part, for the legaliser to finish. The channel's repeaters
# keep to the channel's rows, and every other cell to the band.
proc fill_strip {block region seeds} {
    set members [strip_members $block [concat $seeds {strip_drive_*}]]
    set box [lindex [$region getBoundaries] 0]
    set strip_top [$box yMax]
    set channel [$block findRegion channel]
    set channel_box [lindex [$channel getBoundaries] 0]
    set band_bottom [$block getDieArea]
    set band_bottom [$band_bottom yMax]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$channel_box yMax]} {
            set band_bottom [expr {min($band_bottom, [$row_box yMin])}]
        }
    }
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
            continue
        }
        set member [dict exists $members [$inst getName]]
        set repeater [string match channel_drive_* [$inst getName]]
        if {$member} {
            $region addInst $inst
        } elseif {$repeater && [$inst getRegion] eq "NULL"} {
            $channel addInst $inst
        }
        if {![$inst isPlaced]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$repeater} {
            set inside [expr {min(max($y, [$channel_box yMin]), [$channel_box yMax] - [$master getHeight])}]
            if {$inside != $y} {
                $inst setLocation $x $inside
                incr moved
            }
        } elseif {$member && $y + [$master getHeight] > $strip_top} {
            $inst setLocation $x [expr {$strip_top - [$master getHeight]}]
            incr moved
        } elseif {!$member && $y < $band_bottom} {
            $inst setLocation $x $band_bottom
            incr moved
        }
    }
    puts "Strip: [dict size $members] cells, $moved moved to their own part"
}

# A net between the strip and the band runs 320 um over the slices with no
# row on the way, so repair can only buffer it at the far edge and the
# driver, often a small flop or gate, sees the whole wire. Such a net gets a
# strong buffer next to its driver, kept from later repair.
proc drive_crossings {block region master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set strip_top [[lindex [$region getBoundaries] 0] yMax]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![[$output getInst] isPlaced]} {
            continue
        }
        set driver [$output getInst]
        if {[[$driver getMaster] isBlock]} {
            continue
        }
        set south [expr {[lindex [$driver getLocation] 1] < $strip_top}]
        set far {}
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {[$load isInputSignal] && [$load_inst isPlaced] && ![[$load_inst getMaster] isBlock]
                && ([lindex [$load_inst getLocation] 1] < $strip_top) != $south} {
                lappend far $load
            }
        }
        if {![llength $far]} {
            continue
        }
        set name [expr {$south ? "strip_drive_$count" : "band_drive_$count"}]
        set buffer [odb::dbInst_create $block $master $name]
        set driven [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $driven
        foreach load $far {
            $load disconnect
            $load connect $driven
        }
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        if {$south} {
            $region addInst $buffer
        }
        set_dont_touch [get_cells $name]
        incr count
    }
    global_connect
    puts "Strip: $count nets between strip and band driven by $master_name"
}

# The channel between the slice rows holds one repeater on each net that
# crosses it: from the far row's north pins or the strip to the band, and
# from the band to the strip. A far slice's output then drives only the few
# microns to its repeater, and a net between strip and band is cut in half.
# Loads that are slice pins facing the channel keep their wire, since a
# repeater there would stand at the end of it. Nets with more loads across
# the channel than max_loads, such as scan_en, are left to the repair's
# buffer trees.
proc drive_channel {block master_name max_loads} {
    set master [[ord::get_db] findMaster $master_name]
    set channel [$block findRegion channel]
    set box [lindex [$channel getBoundaries] 0]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set reach [expr {4 * [$master getHeight] + ($y1 - $y0)}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL" || ![[$output getInst] isPlaced]} {
            continue
        }
        set driver [$output getInst]
        if {[string match channel_drive_* [$driver getName]] || [[$driver getMaster] getType] ne "CORE"
            && ![[$driver getMaster] isBlock]} {
            continue
        }
        set driver_box [$output getBBox]
        set driver_x [$driver_box xCenter]
        set below [expr {[$driver_box yCenter] < $y0}]
        set far {}
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {![$load isInputSignal] || ![$load_inst isPlaced]} {
                continue
            }
            set load_y [[$load getBBox] yCenter]
            if {[[$load_inst getMaster] isBlock] && $load_y > $y0 - $reach && $load_y < $y1 + $reach} {
                continue
            }
            if {($load_y < $y0) != $below && ($load_y < $y0 || $load_y > $y1)} {
                lappend far $load
            }
        }
        if {![llength $far] || [llength $far] > $max_loads} {
            continue
        }
        set name "channel_drive_$count"
        set buffer [odb::dbInst_create $block $master $name]
        set driven [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $driven
        foreach load $far {
            $load disconnect
            $load connect $driven
        }
        set y [expr {$below ? $y0 : $y1 - [$master getHeight]}]
        $buffer setLocation [expr {$driver_x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        $channel addInst $buffer
        set_dont_touch [get_cells $name]
        incr count
    }
    global_connect
    puts "Channel: $count nets across the channel driven by $master_name"
}

# A far slice's north pin is fed from the band over the near slice, about
# 165 um of M7 with no row on the way. Whatever the repair put at the head of
# that wire could stand far to one side of the pin, and then the wire also ran
# along the band, so each such pin gets its own strong buffer at the foot of
# the band, right above it, kept from later repair.
proc drive_far_row {block master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set channel_box [lindex [[$block findRegion channel] getBoundaries] 0]
    set band_y {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > [$channel_box yMax]} {
            set top [[$inst getBBox] yMax]
            if {$band_y eq "" || $top > $band_y} {
                set band_y $top
            }
        }
    }
    set foot {}
    foreach row [$block getRows] {
        set row_y [[$row getBBox] yMin]
        if {$row_y >= $band_y && ($foot eq "" || $row_y < $foot)} {
            set foot $row_y
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMax] > [$channel_box yMin]} {
            continue
        }
        foreach load [$inst getITerms] {
            set net [$load getNet]
            if {![$load isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set output [$net getFirstOutput]
            if {$output eq "NULL" || [[$output getBBox] yCenter] < $band_y} {
                continue
            }
            set name "far_drive_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set driven [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $driven
            $load disconnect
            $load connect $driven
            $buffer setLocation [expr {[[$load getBBox] xCenter] - [$master getWidth] / 2}] $foot
            $buffer setPlacementStatus PLACED
            set_dont_touch [get_cells $name]
            incr count
        }
    }
    global_connect
    puts "Far row: $count slice pins driven by $master_name from the foot of the band"
}

# Holds or frees the nets that the strip's crossing buffers, the channel's
# repeaters and the far row's buffers drive, against repair on estimated
# wires. Nets with more than max_loads loads get their buffer trees from the
# repair all the same.
proc hold_crossing_nets {block hold max_loads} {
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(strip|band|channel|far)_drive_[0-9]+$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ($hold == 0 || [$net getITermCount] <= $max_loads + 1)} {
            $net setDoNotTouch $hold
            incr count
        }
    }
    puts "Crossing nets [expr {$hold ? "held" : "freed"}]: $count"
}
