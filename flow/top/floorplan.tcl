# counter_engine floorplan

source flow/top/settings.tcl
set out $::env(TOP_DIR)
set_thread_count $::env(THREADS)

# Views and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS_SS) {
    read_liberty $lib
}
if {[info exists ::env(SLICE_LIB_SS)] && [file exists $::env(SLICE_LIB_SS)]} {
    read_liberty $::env(SLICE_LIB_SS)
}
read_verilog $out/synth.v
link_design counter_engine
read_sdc $::env(TOP_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Slices, found by their master and taken in name order
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list [$inst getName] $inst]
    }
}
if {[llength $slices] != 8} {
    error "expected 8 instances of $slice_master, found [llength $slices]"
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# Slice steps. A channel is what is left of the step after the slice, at most
# channel_max.
set step_x [snap_down [expr {$slice_width + $channel_max}] $slice_grid_x]
set step_y [snap_down [expr {$slice_height + $channel_max}] $slice_grid_y]
set channel_x [expr {$step_x - $slice_width}]
set channel_y [expr {$step_y - $slice_height}]
if {$channel_x < $row_gap || $channel_y < $row_gap} {
    error [format "channels of %.3f and %.3f um leave no room on the slice grid" $channel_x $channel_y]
}
set rows_width [expr {3 * $step_x + $slice_width}]

# Die: 3:2 in whole units of 3 x 0.27 by 2 x 0.27 um, so that both sides fall
# on sites and row pairs. It grows until the north band has room. The rows of
# slices are centred as near as the slice grid allows.
set unit 0.27
set units [expr {int(round([snap_up [expr {$rows_width + $side_margins_min}] [expr {3 * $unit}]] / (3 * $unit)))}]
set far_y [snap_up [expr {$strip_min + $row_gap}] $slice_grid_y]
while 1 {
    set die_width [expr {3 * $unit * $units}]
    set die_height [expr {2 * $unit * $units}]
    set near_y [expr {$far_y + $step_y}]
    set band [expr {$die_height - $near_y - $slice_height}]
    if {$band >= $band_min} {
        break
    }
    incr units
}
set west_x [expr {round(($die_width - $rows_width) / 2 / $slice_grid_x) * $slice_grid_x}]
puts [format "Die %.3f x %.3f um; slices %.3f x %.3f um; channels %.3f um between slices, %.3f um between rows" \
    $die_width $die_height $slice_width $slice_height $channel_x $channel_y]
puts [format "North band %.3f um, south strip %.3f um, west margin %.3f um, east margin %.3f um" \
    $band $far_y $west_x [expr {$die_width - $west_x - $rows_width}]]

# Outline and rows
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rows stay in the north band, the south strip and the middle of the channel
# between the slice rows, which holds repeaters alone. The channels between
# columns and the margins beside the slices carry wires alone.
set keep_out_y0 [expr {round(($far_y - $row_gap) * $dbu)}]
set keep_out_y1 [expr {round(($near_y + $slice_height + $row_gap) * $dbu)}]
set repeater_y0 [expr {round(($far_y + $slice_height + $row_gap) * $dbu)}]
set repeater_y1 [expr {round(($near_y - $row_gap) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $repeater_y0 && [$box yMax] <= $repeater_y1} {
        continue
    }
    if {[$box yMax] > $keep_out_y0 && [$box yMin] < $keep_out_y1} {
        odb::dbRow_destroy $row
    }
}

# Slices, all R0: slices 0 to 3 west to east in the near row under the band,
# slices 4 to 7 in the far row below
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set x [expr {$west_x + ($index % 4) * $step_x}]
    set y [expr {$index < 4 ? $near_y : $far_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
}

# Routing obstructions over the west and east margins, for the height of
# each slice row
set tech [ord::get_db_tech]
foreach row_y [list $far_y $near_y] {
    set y0 [expr {round($row_y * $dbu)}]
    set y1 [expr {round(($row_y + $slice_height) * $dbu)}]
    set gaps [list [list 0 $west_x] [list [expr {$west_x + $rows_width}] $die_width]]
    foreach gap $gaps {
        lassign $gap x0 x1
        foreach layer_name $column_closed_layers {
            odb::dbObstruction_create $block [$tech findLayer $layer_name] \
                [expr {round($x0 * $dbu)}] $y0 [expr {round($x1 * $dbu)}] $y1
        }
    }
}

# Taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

source flow/top/pins.tcl
source flow/top/power_grid.tcl

# Scan flops
set scan_enable_port scan_en
source flow/common/scan_swap.tcl

# The strip's rows form an exclusive region.
source flow/top/strip.tcl
set strip_region [odb::dbRegion_create $block strip]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] $keep_out_y0

# So do the channel's repeater rows, which take only the repeaters that
# place.tcl adds.
set repeater_rows_y0 $keep_out_y1
set repeater_rows_y1 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_out_y0 && [$box yMax] <= $keep_out_y1} {
        set repeater_rows_y0 [expr {min($repeater_rows_y0, [$box yMin])}]
        set repeater_rows_y1 [expr {max($repeater_rows_y1, [$box yMax])}]
    }
}
if {$repeater_rows_y1 <= $repeater_rows_y0} {
    error "the channel between the slice rows has no row for repeaters"
}
set repeater_region [odb::dbRegion_create $block channel]
$repeater_region setRegionType EXCLUSIVE
odb::dbBox_create $repeater_region [expr {round($core_margin * $dbu)}] $repeater_rows_y0 \
    [expr {round($core_x1 * $dbu)}] $repeater_rows_y1
fill_strip $block $strip_region $strip_seeds

# Area of the band, the strip and the channel's repeater rows
set band_rows 0.0
set strip_rows 0.0
set repeater_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    if {[$box yMin] >= $keep_out_y1} {
        set band_rows [expr {$band_rows + $area}]
    } elseif {[$box yMin] >= $keep_out_y0} {
        set repeater_rows [expr {$repeater_rows + $area}]
    } else {
        set strip_rows [expr {$strip_rows + $area}]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "Rows: band %.0f um2, strip %.0f um2, channel %.0f um2; cells and taps %.0f um2, %.1f%% of the band and strip" \
    $band_rows $strip_rows $repeater_rows $cell_area [expr {100 * $cell_area / ($band_rows + $strip_rows)}]]

if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/floorplan_checks.tcl]} {
    source $::env(FLOW_HOOKS)/floorplan_checks.tcl
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
