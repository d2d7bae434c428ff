# Placed cells of one routed level by kind (CELL_SPLIT_DB, CELL_SPLIT_LEVEL)

set db_file $::env(CELL_SPLIT_DB)
set level $::env(CELL_SPLIT_LEVEL)
if {![file readable $db_file]} {
    puts "FAIL cell split: $db_file cannot be read"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]

# Kinds by what made the cell. The flow's repair names its cells by step,
# the clock tree builder names its buffers clkbuf and clkload, and the
# floorplan and placement scripts name their spares and repeaters.
set kinds {logic taps clock hold repeaters spares}
set patterns {
    hold      {hold*}
    clock     {clkbuf* clkload* clock_*}
    repeaters {rebuffer* load_slew* split* wire* input* output* far_drive_* channel_drive_* band_drive_* strip_drive_*}
    spares    {spare_*}
}
foreach kind $kinds {
    set count($kind) 0
}
set fill 0
set blocks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        incr blocks
        continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        incr fill
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        incr count(taps)
        continue
    }
    set name [$inst getName]
    set kind logic
    foreach {candidate globs} $patterns {
        foreach glob $globs {
            if {[string match $glob $name]} {
                set kind $candidate
                break
            }
        }
        if {$kind ne "logic"} {
            break
        }
    }
    # Buffers that the tree builder adds under other names still drive a clock net.
    if {$kind eq "logic" && [regexp {^(BUF|INV)} [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set kind clock
            }
        }
    }
    incr count($kind)
}

set total 0
foreach kind $kinds {
    incr total $count($kind)
}
puts "cell split of $level ($db_file): fill cells $fill and hardened blocks $blocks left out"
foreach kind $kinds {
    puts [format "FIGURE cells_%s_%s %d" $level $kind $count($kind)]
}
puts [format "FIGURE cells_%s_total %d" $level $total]
if {$total == 0} {
    puts "FAIL cell split: no placed cells in $db_file"
    exit 1
}
exit 0
