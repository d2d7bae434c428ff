# Spare cells for the late change, beside counter_update's logic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Masters
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
    error "no tie cell $spare_tie"
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_output [$mterm getName]
    }
}
if {$tie_output eq ""} {
    error "$spare_tie has no output"
}
set spare_masters {}
set tied_pins {}
dict for {name count} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no spare cell $name"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend spare_masters $master
    }
    dict set tied_pins $name {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            dict lappend tied_pins $name [$mterm getName]
        }
    }
}
set clock_port [$block findBTerm $spare_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no clock net on port $spare_clock"
}
set clock_net [$clock_port getNet]

# Logic columns: each pair of data SRAMs turns its pin edges to the column
# between them.
set data_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $data_sram} {
        lappend data_srams [list [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $data_srams] != 4} {
    error "expected 4 $data_sram, found [llength $data_srams]"
}
set data_srams [lmap entry [lsort -integer -index 0 $data_srams] {lindex $entry 1}]
set halo [expr {round($macro_halo * $dbu)}]
set columns {}
foreach {west east} $data_srams name {west east} {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    dict set columns $name [list \
        [expr {[$west_box xMax] + $halo}] [expr {max([$west_box yMin], [$east_box yMin])}] \
        [expr {[$east_box xMin] - $halo}] [expr {min([$west_box yMax], [$east_box yMax])}]]
}

# Centre of counter_update's cells in each column
set sums {}
foreach inst [$block getInsts] {
    if {![string match u_counter_update* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [$box xCenter]
    dict for {name column} $columns {
        lassign $column x0 y0 x1 y1
        if {$x > $x0 - $halo && $x < $x1 + $halo} {
            dict lappend sums $name [list $x [$box yCenter]]
        }
    }
}

# Fixed cells, which the groups must avoid (taps and end caps at this stage)
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc blocked {x0 y0 x1 y1} {
    foreach box $::fixed {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return $bx1
        }
    }
    return ""
}

# Each group fills rows outwards from the row nearest its centre, a run of
# at most spare_row_length each, every spare with the tie cells of its inputs
# to the east. The cells stay FIRM, so that later legalization moves the logic
# instead.
proc unit_width {master} {
    expr {[$master getWidth] + [llength [dict get $::tied_pins [$master getName]]] * [$::tie_master getWidth]}
}
set row_length [expr {round($spare_row_length * $dbu)}]
set group_width [tcl::mathop::+ {*}[lmap master $spare_masters {unit_width $master}]]
set spares {}
set ties {}
set tie_nets {}
foreach name {west east} {
    if {![dict exists $sums $name]} {
        error "no cell of u_counter_update in the $name logic column"
    }
    set points [dict get $sums $name]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

    # The nearest point inside the column, so that the group stays beside the
    # data SRAMs also where the placer put the logic above them
    lassign [dict get $columns $name] x0 y0 x1 y1
    set margin [expr {(int($group_width / $row_length) / 2 + 2) * [$tie_master getHeight]}]
    set centre_x [expr {min(max($centre_x, $x0 + $row_length / 2), $x1 - $row_length / 2)}]
    set centre_y [expr {min(max($centre_y, $y0 + $margin), $y1 - $margin)}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $centre_x - $row_length / 2 && [$box xMax] >= $centre_x + $row_length / 2
            && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend rows [list [expr {abs([$box yCenter] - $centre_y)}] $row]
        }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]

    set queue $spare_masters
    set index 0
    foreach row $rows {
        if {![llength $queue]} {
            break
        }
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set start [expr {$origin + int(ceil(($centre_x - $row_length / 2 - $origin) / double($site))) * $site}]
        set x $start
        while {[llength $queue]} {
            set master [lindex $queue 0]
            set width [unit_width $master]
            if {$x + $width > $start + $row_length} {
                break
            }
            set blocker [blocked $x [$box yMin] [expr {$x + $width}] [$box yMax]]
            if {$blocker ne ""} {
                set x [expr {$origin + int(ceil(($blocker - $origin) / double($site))) * $site}]
                continue
            }
            set queue [lrange $queue 1 end]

            set spare [odb::dbInst_create $block $master "spare_${name}_$index"]
            foreach iterm [$spare getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                }
            }
            set placed [list $spare]
            foreach pin [dict get $tied_pins [$master getName]] {
                set tie [odb::dbInst_create $block $tie_master "spare_tie_${name}_${index}_$pin"]
                set low [odb::dbNet_create $block "spare_low_${name}_${index}_$pin"]
                [$tie findITerm $tie_output] connect $low
                [$spare findITerm $pin] connect $low
                lappend placed $tie
                lappend ties $tie
                lappend tie_nets $low
            }
            set inst_x $x
            foreach inst $placed {
                $inst setOrient [$row getOrient]
                $inst setLocation $inst_x [$box yMin]
                $inst setPlacementStatus FIRM
                set inst_x [expr {$inst_x + [[$inst getMaster] getWidth]}]
            }
            lappend fixed [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
            lappend spares $spare
            set x [expr {$x + $width}]
            incr index
        }
    }
    if {[llength $queue]} {
        error "[llength $queue] spare cells found no row in the $name logic column"
    }
    puts [format "Spares %s: %d cells around (%.2f, %.2f) um, centre of %d cells of u_counter_update" \
        $name $index [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $points]]
}

# Repair leaves the gates, the ties and their nets alone. Flops stay free,
# because the tree builder stops at a dont_touch clock pin.
set kept {}
foreach spare $spares {
    if {![[$spare getMaster] isSequential]} {
        lappend kept [$spare getName]
    }
}
set_dont_touch [get_cells [concat $kept [lmap tie $ties {$tie getName}]]]
set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]
global_connect
