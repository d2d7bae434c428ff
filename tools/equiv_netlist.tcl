# Netlist of a layout stage for the equivalence checker

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# The RTL ties the scan outputs to 0 and the reference leaves them out, so they
# go from this copy too. The database on disk stays as it is.
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(EQUIV_REMOVE_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {!$removed} {
    error "no port matches $::env(EQUIV_REMOVE_PORTS)"
}

# Taps have no Liberty view and no logic.
write_verilog -remove_cells $::env(EQUIV_PHYSICAL_CELLS) $::env(EQUIV_NETLIST)
puts "Equivalence netlist: $removed ports removed, $::env(EQUIV_NETLIST)"
