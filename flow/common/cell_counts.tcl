# Cell counts by kind and threshold: tclsh cell_counts.tcl NETLIST [MAX_SLVT_PERCENT [BLOCK ..]]

set blocks [lassign $argv netlist max_slvt_percent]
set channel [open $netlist]
set text [read $channel]
close $channel

# Statements end with a semicolon; endmodule has none.
regsub -all {//[^\n]*} $text "" text
regsub -all {/\*.*?\*/} $text "" text
regsub -all {\mendmodule\M} $text "endmodule;" text

set modules 0
set count [dict create]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
        continue
    }
    set keyword [lindex [regexp -inline {^\S+} $statement] 0]
    switch -- $keyword {
        module {
            incr modules
            continue
        }
        endmodule - input - output - inout - wire - assign - supply0 - supply1 {
            continue
        }
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(} $statement -> master]} {
        puts "cell_counts: cannot read statement: [string range $statement 0 120]"
        exit 2
    }
    dict incr count $master
}
if {$modules != 1} {
    puts "cell_counts: expected one flat module, found $modules"
    exit 2
}
if {[dict size $count] == 0} {
    puts "cell_counts: no cells in $netlist"
    exit 2
}

# Classes and thresholds
set total 0
set kinds [dict create block 0 macro 0 register 0 clock_gate 0 tie 0 logic 0]
set thresholds [dict create LVT 0 RVT 0 SLVT 0]
dict for {master number} $count {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        incr total $number
        dict incr thresholds [dict get {L LVT R RVT SL SLVT} $tag] $number
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            dict incr kinds register $number
        } elseif {[string match ICG* $master]} {
            dict incr kinds clock_gate $number
        } elseif {[string match TIE* $master]} {
            dict incr kinds tie $number
        } else {
            dict incr kinds logic $number
        }
    } elseif {[string match fakeram* $master]} {
        dict incr kinds macro $number
    } elseif {$master in $blocks} {
        dict incr kinds block $number
    } else {
        puts "cell_counts: unknown cell $master"
        exit 2
    }
}

puts "Cell counts of $netlist"
puts [format "%-12s %8s" kind cells]
dict for {kind number} $kinds {
    puts [format "%-12s %8d" $kind $number]
}
puts [format "%-12s %8d" "standard" $total]
puts ""
puts [format "%-12s %8s %7s" threshold cells share]
dict for {vt number} $thresholds {
    puts [format "%-12s %8d %6.1f%%" $vt $number [expr {100.0 * $number / $total}]]
}
puts ""
puts [format "%-28s %8s" master cells]
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $count] {
    puts [format "%-28s %8d" $master $number]
}

set slvt_percent [expr {100.0 * [dict get $thresholds SLVT] / $total}]
if {$max_slvt_percent ne "" && $slvt_percent > $max_slvt_percent} {
    puts [format "FAIL: SLVT share %.1f%% is over %s%%" $slvt_percent $max_slvt_percent]
    exit 1
}
puts [format "SLVT share %.1f%% (limit %s%%)" $slvt_percent $max_slvt_percent]
