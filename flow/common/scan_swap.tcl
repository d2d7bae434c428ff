# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "port $scan_enable_port has no net"
}

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of its size and threshold,
# with SE on scan enable. SI stays open until the chains are stitched. The kit
# has no scan flop with a reset pin, so flops with one stay as they are.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d+)(_ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
        if {[regexp {^DFF} $master_name]} {
            lappend unscanned "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster "SDF${edge}x${size}${suffix}"]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "Scan swap: $swapped flops now scan flops, [llength $unscanned] left out"
foreach entry $unscanned {
    puts "  not scanned: $entry"
}
