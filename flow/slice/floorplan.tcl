# counter_slice floorplan

source flow/slice/settings.tcl
set out $::env(SLICE_DIR)
set_thread_count $::env(THREADS)

# Views and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_SS) {
    read_liberty $lib
}
read_verilog $out/synth.v
link_design counter_slice
read_sdc $::env(SLICE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Instances of a macro, west to east: by the name patterns given, else by name
proc macros_of {block master {order {}}} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "no instance of $master"
    }
    if {![llength $order]} {
        return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
    }
    set sorted {}
    foreach pattern $order {
        set matches [lsearch -all -inline -glob -index 0 $found $pattern]
        if {[llength $matches] != 1} {
            error "[llength $matches] instances of $master match $pattern"
        }
        lappend sorted [lindex $matches 0 1]
    }
    return $sorted
}

proc snap {value grid} {
    expr {round(floor($value / $grid + 1e-6)) * $grid}
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# Data SRAMs: two mirrored pairs along the south edge. Each pair turns its pin
# edges to the logic column between its two ways, and the inner backs meet in
# the middle.
set data_srams [macros_of $block $data_sram $data_sram_order]
if {[llength $data_srams] != 4} {
    error "expected 4 $data_sram, found [llength $data_srams]"
}
set data_master [[lindex $data_srams 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set column_width [expr {($core_x1 - $core_x0 - 4 * $data_width - $data_back_gap) / 2}]
set data_x [list \
    $core_x0 \
    [expr {$core_x0 + $data_width + $column_width}] \
    [expr {$core_x0 + 2 * $data_width + $column_width + $data_back_gap}] \
    [expr {$core_x1 - $data_width}]]
set data_y [snap $core_y0 $macro_grid_y]
foreach inst $data_srams x $data_x orientation {MY R0 MY R0} {
    place_sram $inst [snap $x $macro_grid_x] $data_y $orientation
}

# Tag SRAMs: a pair in the middle with their pins facing each other across the
# tag compare, the one of ways 0 and 1 to the west above its data SRAMs.
set tag_srams [macros_of $block $tag_sram $tag_sram_order]
if {[llength $tag_srams] != 2} {
    error "expected 2 $tag_sram, found [llength $tag_srams]"
}
set tag_width [expr {[[[lindex $tag_srams 0] getMaster] getWidth] / double($dbu)}]
set middle [expr {($core_x0 + $core_x1) / 2}]
set tag_y [snap [expr {$data_y + $data_height + $tag_rise}] $macro_grid_y]
place_sram [lindex $tag_srams 0] [snap [expr {$middle - $tag_gap / 2 - $tag_width}] $macro_grid_x] $tag_y MY
place_sram [lindex $tag_srams 1] [snap [expr {$middle + $tag_gap / 2}] $macro_grid_x] $tag_y R0

# Rows, taps and end caps. Rows are cut around the macros with the halo, and
# pieces too short for a tap are dropped.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/slice/power_grid.tcl

# M5 tracks clear of the straps
set pin_tech_layer [[ord::get_db_tech] findLayer $pin_layer]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $pin_tech_layer} {
                lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
}
set tracks {}
foreach x_dbu [[$block findTrackGrid $pin_tech_layer] getGridX] {
    set x [expr {$x_dbu / double($dbu)}]
    if {$x < $core_x0 || $x > $core_x1} {
        continue
    }
    set free 1
    foreach strap $straps {
        lassign $strap low high
        if {$x > $low - $pin_clearance && $x < $high + $pin_clearance} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}

# North pins in the given order, spread evenly over the free tracks
set north_ports {}
foreach name $north_pins {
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
    foreach bit [lsort -integer -index 0 $bits] {
        lappend north_ports [lindex $bit 1]
    }
}
set pin_count [llength $north_ports]
set track_count [llength $tracks]
if {$track_count < 2 * $pin_count} {
    error "$pin_count north pins need [expr {2 * $pin_count}] free $pin_layer tracks, found $track_count"
}
set pin_y [expr {$die_height - $pin_length / 2}]
for {set i 0} {$i < $pin_count} {incr i} {
    set x [lindex $tracks [expr {round($i * ($track_count - 1) / double($pin_count - 1))}]]
    place_pin -pin_name [lindex $north_ports $i] -layer $pin_layer \
        -location [list $x $pin_y] -pin_size [list [expr {[$pin_tech_layer getWidth] / double($dbu)}] $pin_length]
}

# South pins, centred under each logic column
set pin_y [expr {$pin_length / 2}]
lassign $data_srams way0 way1 way2 way3
foreach ports [list $south_pins_west $south_pins_east] west [list $way0 $way2] east [list $way1 $way3] {
    set column_middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $dbu}]
    set x [expr {$column_middle - ([llength $ports] - 1) * $south_pin_pitch / 2}]
    foreach port $ports {
        set nearest [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $x) < abs($nearest - $x)} {
                set nearest $track
            }
        }
        place_pin -pin_name $port -layer $pin_layer -location [list $nearest $pin_y] \
            -pin_size [list [expr {[$pin_tech_layer getWidth] / double($dbu)}] $pin_length]
        set x [expr {$x + $south_pin_pitch}]
    }
}

# Every signal port has its side.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

# Scan flops
set scan_enable_port scan_en
source flow/common/scan_swap.tcl

# Area
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: die %.3f x %.3f um, core %.1f um2, macros %.1f um2, cells and taps %.1f um2, utilization %.1f%%" \
    $die_width $die_height $core_area $macro_area $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

if {[file exists $::env(FLOW_HOOKS)/floorplan_checks.tcl]} {
    source $::env(FLOW_HOOKS)/floorplan_checks.tcl
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
