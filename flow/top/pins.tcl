# counter_engine pins, sourced by floorplan.tcl

set pin_tech_layer [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [expr {[$pin_tech_layer getWidth] / double($dbu)}]

# Ports of a name in bit order, a scalar alone
proc port_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list -1 $port]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
            lappend bits [list $index $port]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# Pin tracks inside the core's width
set tracks {}
foreach x_dbu [[$block findTrackGrid $pin_tech_layer] getGridX] {
    set x [expr {$x_dbu / double($dbu)}]
    if {$x >= $core_margin && $x <= $core_x1} {
        lappend tracks $x
    }
}

# North edge: every pin a fixed number of tracks from the last, the row
# centred on the die. The pitch is the widest that fits.
set north_ports {}
foreach name $north_pins {
    lappend north_ports {*}[port_bits $block $name]
}
set pin_count [llength $north_ports]
set track_count [llength $tracks]
set pin_step [expr {($track_count - 1) / ($pin_count - 1)}]
if {$pin_step < $pin_min_tracks} {
    error "$pin_count north pins need [expr {$pin_min_tracks * ($pin_count - 1) + 1}] $pin_layer tracks, the core has $track_count"
}
set first [expr {($track_count - 1 - $pin_step * ($pin_count - 1)) / 2}]
set pin_y [expr {$die_height - $pin_length / 2}]
for {set i 0} {$i < $pin_count} {incr i} {
    set x [lindex $tracks [expr {$first + $i * $pin_step}]]
    place_pin -pin_name [lindex $north_ports $i] -layer $pin_layer \
        -location [list $x $pin_y] -pin_size [list $pin_width $pin_length]
}
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
puts [format "North pins: %d on %s at %.3f um (%d tracks), %.3f to %.3f um" \
    $pin_count $pin_layer [expr {$pin_step * $track_pitch}] $pin_step \
    [lindex $tracks $first] [lindex $tracks [expr {$first + ($pin_count - 1) * $pin_step}]]]

# South edge: centred on the die in the listed order
set south_ports {}
foreach name $south_pins {
    lappend south_ports {*}[port_bits $block $name]
}
set south_step [expr {int(round($south_pin_pitch / $track_pitch))}]
set middle [expr {int(round(($die_width / 2 - [lindex $tracks 0]) / $track_pitch))}]
set first [expr {$middle - $south_step * ([llength $south_ports] - 1) / 2}]
if {$first < 0} {
    error "[llength $south_ports] south pins at $south_pin_pitch um are wider than the die"
}
set pin_y [expr {$pin_length / 2}]
set i 0
foreach port $south_ports {
    set x [lindex $tracks [expr {$first + $i * $south_step}]]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $pin_y] -pin_size [list $pin_width $pin_length]
    incr i
}
puts [format "South pins: %d on %s at %.3f um, %.3f to %.3f um" \
    [llength $south_ports] $pin_layer [expr {$south_step * $track_pitch}] \
    [lindex $tracks $first] [lindex $tracks [expr {$first + ($i - 1) * $south_step}]]]

# Every signal port has exactly one place.
set placed [concat $north_ports $south_ports]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "a port is listed on both edges"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] is on neither edge"
    }
}
