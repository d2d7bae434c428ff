# counter_engine power grid, sourced by floorplan.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Supply columns. Sign-off's drop analysis takes each slice's current at the
# middle of every one of its M6 supply stripes, so every watt of a slice
# reaches it down the slice's centre line. Both rails therefore get a column
# of bumps and an M7 strap on each slice column's centre line. The columns
# are step_x (152.064 um) apart, close to three bump pitches, so one bump
# lattice passes within 3.1 um of all four centre lines.
set slice_centres [lsort -real -unique [lmap inst $slices {
    expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}
}]]
set bump_x_offset [expr {[tcl::mathop::+ {*}[lmap centre $slice_centres {
    expr {fmod($centre, $bump_pitch)}
}]] / [llength $slice_centres]}]

# Mesh offsets, from the core's corner to a strap's centre. Under a bump
# column, VDD straps lie a quarter of a mesh pitch west of the column's
# centre and VSS straps a quarter east, so that two straps of either net lie
# under every bump. The M8 straps keep the die's centre line.
proc strap_offset {centre pitch} {
    global core_margin
    set first [expr {$centre - $core_margin}]
    expr {$first - floor($first / $pitch) * $pitch}
}
set mesh_x_offset [strap_offset [expr {$bump_x_offset - $mesh_pitch / 4}] $mesh_pitch]
set mesh_y_offset [strap_offset [expr {$die_height / 2 + $mesh_pitch / 2}] $mesh_pitch]

# M7 pairs, VDD just west and VSS just east of each slice's centre line, a
# whole number of pitches apart from one slice column to the next
set m7_width [dict get $strap_m7 width]
set m7_spacing [dict get $strap_m7 spacing]
set m7_pitch [expr {$step_x / [dict get $strap_m7 per_column]}]
set m7_offset [strap_offset [expr {[lindex $slice_centres 0] - ($m7_width + $m7_spacing) / 2}] $m7_pitch]

# Core grid, with the M9 straps as the supply pins
define_pdn_grid -name top -voltage_domains CORE -pins $supply_layer -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
    -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid top -layer M6 -width [dict get $strap_m6 width] \
    -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_y_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_x_offset

# Vias above M5 are spread to the cut spacing of V6 to V8, which the default
# arrays break. V6 cuts are 0.288 um long, so they stand 0.34 um apart along
# a strap.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: the M7 straps drop onto their supply pins.
set slice_pin_layers {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend slice_pin_layers [[$box getTechLayer] getName]
        }
    }
}
set slice_pin_layers [lsort -unique $slice_pin_layers]
if {[llength $slice_pin_layers] != 1} {
    error "slice supply pins on [llength $slice_pin_layers] layers ($slice_pin_layers), expected one"
}
set slice_pin_layer [lindex $slice_pin_layers 0]
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers [list $slice_pin_layer M7] -cut_pitch {0.34 0.08}

# M5 and M6 straps stay in the band, the strip and the channel's repeater
# rows. Obstructions that last only while the grid is built keep them out of
# the other channels, whose tracks the far row's wires need. They end half a
# row gap short of the rows, so that the straps still reach the outermost
# rails.
set margin [expr {round($row_gap / 2 * $dbu)}]
set keep_out {}
foreach layer {M5 M6} {
    foreach {y0 y1} [list $keep_out_y0 $repeater_y0 $repeater_y1 $keep_out_y1] {
        lappend keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round($core_margin * $dbu)}] [expr {$y0 + $margin}] \
            [expr {round($core_x1 * $dbu)}] [expr {$y1 - $margin}]]
    }
}
pdngen
foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
}
