# clk trunk and the branches to the slices' clock pins, built before the tree

set clock_net [[$block findBTerm clk] getNet]

# Fixed cells by row, which a clock buffer must not overlap
set fixed_spans [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Places a new buffer in the row nearest to y, centred as near to x as a
# free site allows, and fixes it there, so that neither the legalizer nor
# the strip's membership moves it. It drives a new net named after it
# unless it is given one. A net named exactly as an instance cannot be told
# from that instance's pins in a parasitics file, and sign-off left such
# nets without their wires.
proc place_clock_buffer {name master_name input x y {output ""}} {
    global block dbu fixed_spans
    set master [[ord::get_db] findMaster $master_name]
    set row ""
    foreach candidate [$block getRows] {
        set distance [expr {abs([[$candidate getBBox] yMin] - $y)}]
        if {$row eq "" || $distance < $nearest} {
            set row $candidate
            set nearest $distance
        }
    }
    set y [[$row getBBox] yMin]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set width [$master getWidth]
    set start [expr {$origin + round(($x - $width / 2.0 - $origin) / double($site)) * $site}]
    set taken {}
    if {[dict exists $fixed_spans $y]} {
        set taken [dict get $fixed_spans $y]
    }
    for {set step 0} {$step < 400} {incr step} {
        set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
        set free [expr {$left >= [[$row getBBox] xMin] && $left + $width <= [[$row getBBox] xMax]}]
        foreach span $taken {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            break
        }
    }
    if {!$free} {
        error "no free site in the row at y [expr {$y / double($dbu)}] for $name"
    }
    dict lappend fixed_spans $y [list $left [expr {$left + $width}]]
    set inst [odb::dbInst_create $block $master $name]
    if {$output eq ""} {
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    return $output
}

# Sinks: the slices' clock pins, by row and by column, and the band's
# registers and clock gates
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set far_pins {}
set near_pins {}
set band_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set entry [list [$box xCenter] $iterm]
        if {[$box yCenter] < $die_middle} {
            lappend far_pins $entry
        } else {
            lappend near_pins $entry
        }
    } else {
        lappend band_sinks $iterm
    }
}
set far_pins [lsort -integer -index 0 $far_pins]
set near_pins [lsort -integer -index 0 $near_pins]
if {[llength $far_pins] != [llength $near_pins] || [llength $far_pins] % 2} {
    error "slice clock pins do not pair up by column: [llength $far_pins] far, [llength $near_pins] near"
}
set columns [lmap entry $far_pins {lindex $entry 0}]
set trunk_x [expr {round([tcl::mathop::+ {*}$columns] / double([llength $columns]))}]

# Rows: the strip's lowest, the channel's lowest and highest, and the band's
# lowest
set strip_y [[lindex [[$block findRegion strip] getBoundaries] 0] yMin]
set channel_box [lindex [[$block findRegion channel] getBoundaries] 0]
set channel_low [$channel_box yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel_high [expr {[$channel_box yMax] - $row_height}]
set channel_middle [expr {$channel_low + (([$channel_box yMax] - $channel_low) / $row_height / 2) * $row_height}]
set near_top 0
foreach entry $near_pins {
    set near_top [expr {max($near_top, [[[[lindex $entry 1] getInst] getBBox] yMax])}]
}
set band_y ""
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $near_top && ($band_y eq "" || $y < $band_y)} {
        set band_y $y
    }
}

foreach entry $far_pins {
    [lindex $entry 1] disconnect
}
foreach entry $near_pins {
    [lindex $entry 1] disconnect
}
foreach iterm $band_sinks {
    $iterm disconnect
}

# Band sinks: clock gates west to east, and ungated registers
set gates {}
set flops {}
foreach iterm $band_sinks {
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        lappend gates [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter] $iterm]
    } else {
        lappend flops $iterm
    }
}
set gates [lsort -integer -index 0 $gates]

# Trunk: a root buffer by the pin in the strip, one stage up to the channel
# on M7 over the far row, and one more to the foot of the band. There the
# ungated registers take one tap, and the clock gates a wire along the band
# to a buffer for each group of them, so that the gates are clocked early
# enough for their own trees. That wire starts from the middle of the gates'
# span, so that both of its arms are equally long and an error in the wire
# estimate moves both ends alike.
set gate_x [expr {([lindex $gates 0 0] + [lindex $gates end 0]) / 2}]
set clock_pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set trunk_net [place_clock_buffer clk_trunk_root $clock_trunk_buffer $clock_net [$clock_pin_box xCenter] $strip_y]
set band_trunk_net [place_clock_buffer clk_band_trunk $clock_trunk_buffer $trunk_net $trunk_x $channel_high]
set flop_net [place_clock_buffer clk_band_flops $clock_trunk_buffer $band_trunk_net $trunk_x $band_y]
set gate_net [place_clock_buffer clk_band_gates $clock_trunk_buffer $band_trunk_net $gate_x $band_y]
foreach iterm $flops {
    $iterm connect $flop_net
}

# Groups of gates, west to east, each no wider than clock_gate_span
set groups {}
set group {}
foreach gate $gates {
    if {[llength $group] && [lindex $gate 0] - [lindex $group 0 0] > $clock_gate_span * $dbu} {
        lappend groups $group
        set group {}
    }
    lappend group $gate
}
lappend groups $group
set index 0
foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex $gate 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex $gate 1}]] / [llength $group]}]
    set group_net [place_clock_buffer clk_band_gates_$index $clock_gate_buffer $gate_net $x $y]
    foreach gate $group {
        [lindex $gate 2] connect $group_net
    }
    incr index
}

# Slices: an H-tree in the channel, from the trunk to each half of the
# columns and then to a driver of each clock pin. A far pin lies just under
# the channel, and a near pin one slice height above it on M7.
set slice_trunk_net [place_clock_buffer clk_slice_root $clock_trunk_buffer $trunk_net $trunk_x $channel_middle]
set half [expr {[llength $columns] / 2}]
set clock_trunk_nets [list $trunk_net $band_trunk_net $gate_net $slice_trunk_net]
foreach side {west east} first [list 0 $half] {
    set last [expr {$first + $half - 1}]
    set side_x [expr {round([tcl::mathop::+ {*}[lrange $columns $first $last]] / double($half))}]
    set side_net [place_clock_buffer clk_slice_$side $clock_branch_buffer $slice_trunk_net $side_x $channel_middle]
    lappend clock_trunk_nets $side_net
    for {set column $first} {$column <= $last} {incr column} {
        lassign [lindex $far_pins $column] x far_pin
        set near_pin [lindex $near_pins $column 1]
        set far_net [place_clock_buffer clk_slice_far_$column $clock_far_pin_buffer $side_net $x $channel_low]
        $far_pin connect $far_net
        set near_net [place_clock_buffer clk_slice_near_$column $clock_near_pin_buffer $side_net $x $channel_high]
        $near_pin connect $near_net
        lappend clock_trunk_nets $near_net
    }
}

# Twice the spacing for the trunk and the long branches, at the default
# width. On a trunk of 0.16 um on M6 and M7 the flow's extraction read the
# gates' wire at 133 fF and sign-off's at 76 fF (clock run on
# build/top_clock), too far apart to balance on.
create_ndr -name clock_trunk -width {M1:Pad *1} -spacing {M1:Pad *2}
foreach net $clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Tap nets of the tree builder: the ungated registers', every clock gate's
# output, and apb_clk
set clock_tap_nets [list [$flop_net getName]]
foreach gate $gates {
    lappend clock_tap_nets [[[[[lindex $gate 2] getInst] findITerm GCLK] getNet] getName]
}
lappend clock_tap_nets [[[$block findBTerm apb_clk] getNet] getName]
puts "Clock trunk at x [format %.1f [expr {$trunk_x / double($dbu)}]] um: [llength $band_sinks] band sinks, [llength $gates] clock gates in [llength $groups] groups, [llength $columns] columns of slices"
