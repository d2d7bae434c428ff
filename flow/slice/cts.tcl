# counter_slice clock tree and timing repair

source flow/slice/settings.tcl
set out $::env(SLICE_DIR)
set_thread_count $::env(THREADS)

source flow/common/corners.tcl
read_db $out/place.odb
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# The tree builder puts macro clock pins on a tree of their own, which it
# clocks well ahead of the registers. The SRAMs therefore come off the clock
# here and go back on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $sram_clock_pin]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Tree, through the hook where the tree builder takes a limit on skew
if {[file exists $::env(FLOW_HOOKS)/cts_tree.tcl]} {
    source $::env(FLOW_HOOKS)/cts_tree.tcl
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
}
set_propagated_clock [all_clocks]

# A clock net that reaches the clock port through buffers and inverters
# alone, with no clock gate on the way
proc ungated_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getBTermCount] > 0} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Each SRAM takes the clock of the register nearest to its clock pin, among
# the registers on the free-running clock. A register behind a clock gate
# would stop the SRAM's clock with its enable, and the tag clear after reset
# would then miss its writes.
proc nearest_register_clock {block x y taken} {
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {![$pin isClocked]} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $taken [$net getName]]
                || ![ungated_clock $net]} {
                continue
            }
            lassign [$pin getAvgXY] found px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}
set taken {}
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set net [nearest_register_clock $block $x $y $taken]
    if {$net eq ""} {
        error "no register on the free-running clock for [[$pin getInst] getName]"
    }
    dict set taken [$net getName] 1
    $pin connect $net
    puts [format "%s/%s on %s" [[$pin getInst] getName] $sram_clock_pin [$net getName]]

    # An SRAM's clock pin loads its leaf about as much as the leaf's
    # registers together (25 fF), so each leaf takes one SRAM at most and its
    # driver is swapped for the strongest clock buffer.
    set driver [[$net getFirstOutput] getInst]
    set strongest [[ord::get_db] findMaster $sram_leaf_buffer]
    if {[$driver getMaster] ne $strongest} {
        puts [format "%s: %s for %s" [$driver getName] [[$driver getMaster] getName] $sram_leaf_buffer]
        $driver swapMaster $strongest
    }
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair: slew and load, then setup at SS, then hold at SS and FF
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set timing_title "Clock tree timing, SS, propagated clock, 5% OCV, SRAM derate 10%"
set timing_file $out/cts_timing.rpt
source flow/common/timing_report.tcl
source flow/common/stage_report.tcl

if {[file exists $::env(FLOW_HOOKS)/cts_reports.tcl]} {
    source $::env(FLOW_HOOKS)/cts_reports.tcl
}

write_db $out/cts.odb
write_def $out/cts.def
