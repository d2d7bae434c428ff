# counter_slice ECO of the late change, on the routed and frozen slice

source flow/slice/settings.tcl
set out $::env(ECO_DIR)
set_thread_count $::env(THREADS)

source flow/common/corners.tcl
read_db $::env(SLICE_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Netlist patch, derived from the patched RTL's synthesis. Every added
# cell's name begins with the prefix.
source $out/patch.tcl
set eco_prefix eco_

# Changed instances, written to changes.tsv at the end
set changes {}
proc record {change inst pin net} {
    lappend ::changes [list $change [$inst getName] [[$inst getMaster] getName] $pin $net]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
    record rewired [$iterm getInst] [[$iterm getMTerm] getName] [$net getName]
    lappend ::touched [$net getName]
}

# Fill comes out first and goes back after routing. Every unchanged cell is
# locked, so that legalization moves only the added ones.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed]} {
        lappend held [list [$inst getName] [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

set touched {}
set dead {}

# Nets driven anew. The frozen driver moves to a net of its own, which
# feeds the patch or nothing.
foreach entry $eco_redrive {
    lassign $entry name moved
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the frozen slice"
    }
    set driver [driver_of $net]
    lappend touched $name
    reconnect $driver [find_net $moved]
    lappend dead [[$driver getInst] getName]
}

# Added cells
set added {}
foreach entry $eco_cells {
    lassign $entry name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        record added $inst $pin $net_name
        lappend touched $net_name
    }
    lappend added $inst
}

# The scan input that follows a register's output, through buffers alone
proc next_scan_input {net} {
    set stack [list $net]
    while {[llength $stack]} {
        set current [lindex $stack 0]
        set stack [lrange $stack 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stack [$output getNet]
                    }
                }
            }
        }
    }
    error "no scan input follows net [$net getName]"
}

# New registers in the spare flops nearest to the register of the bit below.
# A spare keeps its clock leaf and joins the scan chain right after that
# register, since the registers of the change are ordinary scan flops.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend spare_flops $inst
    }
}
foreach entry $eco_registers {
    lassign $entry name cell data output neighbour_name
    set neighbour [$block findInst $neighbour_name]
    set centre [list [[$neighbour getBBox] xCenter] [[$neighbour getBBox] yCenter]]
    set best {}
    set best_distance {}
    foreach spare $spare_flops {
        set box [$spare getBBox]
        set distance [expr {abs([$box xCenter] - [lindex $centre 0]) + abs([$box yCenter] - [lindex $centre 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare flop left for $name"
    }
    set spare_flops [lsearch -all -inline -not -exact $spare_flops $best]
    record renamed $best name $name
    puts [format "Register %s in spare %s, %.1f um from %s" $name [$best getName] \
        [expr {$best_distance / double($dbu)}] $neighbour_name]

    # The spare's tie cells and their nets were kept from repair; they go
    # now. The scan input takes the link that led to the next register of the
    # chain, and that register takes the new one's output.
    set scan_link [next_scan_input [[$neighbour findITerm QN] getNet]]
    set link_net [$scan_link getNet]
    set connections [list D [find_net $data] SE [[$neighbour findITerm SE] getNet] SI $link_net]
    foreach {pin net} $connections {
        set tie_net [[$best findITerm $pin] getNet]
        set tie_driver [driver_of $tie_net]
        unset_dont_touch [get_nets [$tie_net getName]]
        unset_dont_touch [get_cells [[$tie_driver getInst] getName]]
        reconnect [$best findITerm $pin] $net
        lappend touched [$tie_net getName]
        foreach iterm [$tie_net getITerms] {
            lappend dead [[$iterm getInst] getName]
        }
    }
    set output_net [find_net $output]
    reconnect [$best findITerm QN] $output_net
    reconnect $scan_link $output_net

    # The database keeps bus brackets in a flattened name escaped, as the
    # netlist reader wrote them. An unescaped name is written so to the DEF,
    # where extraction and power analysis read it as another instance.
    $best rename [string map {\\\[ \\\[ \\\] \\\] \[ \\\[ \] \\\]} $name]
}

# Each added cell is placed at the middle of the pins it joins. A cell that
# joins only added cells waits for them.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                set box [$neighbour getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set waiting $added
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set centre [pin_centre $inst]
        if {![llength $centre]} {
            lappend later $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "[llength $waiting] added cells join no placed cell"
}

# Frozen cells that now drive nothing, and the cells behind them that drive
# nothing else, stay where they are with their outputs open, since the frozen
# placement is kept whole. They are listed as unloaded. Only the spares' tie
# cells go. Registers, macros and taps are never counted.
proc live_loads {net idle} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $idle [[$iterm getInst] getName]]} {
            incr count
        }
    }
    return $count
}

set idle [dict create]
set removed 0
while {[llength $dead]} {
    set name [lindex $dead 0]
    set dead [lrange $dead 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $idle $name] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    set loaded 0
    foreach net $outputs {
        if {[live_loads $net $idle]} {
            set loaded 1
        }
    }
    if {![llength $outputs] || $loaded} {
        continue
    }
    dict set idle $name 1
    if {[string match spare_* $name]} {
        foreach net [concat $outputs $inputs] {
            record removed $inst net [$net getName]
            lappend touched [$net getName]
        }
        odb::dbInst_destroy $inst
        incr removed
        continue
    }
    foreach net $outputs {
        record unloaded $inst net [$net getName]
    }
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend dead [[$iterm getInst] getName]
            }
        }
    }
}
set unloaded [expr {[dict size $idle] - $removed}]

# Nets left without pins go
set destroyed 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr destroyed
    }
}
puts "ECO: [llength $eco_redrive] nets driven anew, [llength $added] cells added, [llength $eco_registers] registers in spares, $removed spare tie cells removed, $unloaded frozen cells left unloaded, $destroyed nets removed"

# Legalize the added cells around the locked ones
detailed_placement

# Sizing and buffering of the added logic alone. Every frozen cell is kept
# from the repair, here and on the routed wires below.
set frozen_cells {}
foreach inst [$block getInsts] {
    if {![string match $eco_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend frozen_cells [$inst getName]
    }
}
set before [dict create]
set pins_before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set pins_before [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
        }
    }
}

# Cells that a repair added take the prefix of the ECO, so that they are
# told from the frozen ones by name
set repaired 0
proc adopt_repair_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] || [string match $::eco_prefix* [$inst getName]]} {
            continue
        }
        $inst rename "${::eco_prefix}repair_$::repaired"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                record added $inst [[$iterm getMTerm] getName] [$net getName]
                lappend ::touched [$net getName]
            }
        }
        incr ::repaired
    }
}

set_dont_touch [get_cells $frozen_cells]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
adopt_repair_cells
detailed_placement

# Wires of every net whose pins changed are routed again
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets destroyed"
global_route -end_incremental -verbose -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Repair on extracted wires, where the router has one, still with the frozen
# cells kept from it and locked. It asks for the hold margin of the placed
# stages, not the routed flow's 20 ps: at 20 ps it inserted 1,161 hold
# buffers for the one endpoint below that margin (15.3 ps at FF).
set routed_hold_margin $hold_margin
if {[file exists $::env(FLOW_HOOKS)/route_repair.tcl]} {
    unset_dont_use $hold_delay_cells
    source $::env(FLOW_HOOKS)/route_repair.tcl
    set_dont_use $hold_delay_cells
}
adopt_repair_cells
unset_dont_touch [get_cells $frozen_cells]
puts "ECO: $repaired cells added by the repairs"

# Frozen cells that the repairs changed after all, for the record
set altered 0
dict for {name entry} $before {
    lassign $entry master location
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [string match $eco_prefix* $name]} {
        continue
    }
    if {$inst eq "NULL"} {
        if {![string match $eco_prefix* $name]} {
            lappend changes [list removed $name $master "" ""]
            incr altered
        }
    } elseif {[[$inst getMaster] getName] ne $master} {
        record resized $inst master $master
        incr altered
    } elseif {[$inst getLocation] ne $location} {
        record moved $inst location $location
        incr altered
    }
}

# Pins that the repairs moved to other nets
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set key [$inst getName]/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict exists $pins_before $key] && $net ne "NULL" && [$net getName] ne [dict get $pins_before $key]} {
            record rewired $inst [[$iterm getMTerm] getName] [$net getName]
        }
    }
}
puts "ECO: $altered frozen cells changed by the repairs"

# The lock is released
foreach entry $held {
    lassign $entry name status
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
check_placement -verbose

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Rows of added cells that the repair took out again are dropped, and rows
# of cells that it renamed follow the new name.
set channel [open $out/changes.tsv w]
puts $channel "change\tinstance\tcell\tpin\tnet"
foreach row $changes {
    lassign $row change name master pin net
    if {$change in {added rewired} && [$block findInst $name] eq "NULL"} {
        continue
    }
    puts $channel [join $row "\t"]
}
close $channel

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/final.v

# Parasitics and timing of the ECO slice
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner SS $out/final.spef
read_spef -corner FF $out/final.spef

set timing_title "ECO timing, SS, propagated clock, extracted, 5% OCV, SRAM derate 10%"
set timing_file $out/eco_timing.rpt
source flow/common/timing_report.tcl
source flow/common/stage_report.tcl
write_sdc $out/counter_slice.sdc

if {[file exists $::env(FLOW_HOOKS)/eco_reports.tcl]} {
    source $::env(FLOW_HOOKS)/eco_reports.tcl
}
