# counter_slice power grid: M1 and M2 rails, M5 and M6 straps, pins on M6

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M6 straps are the pins that the top joins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
    -pitch [dict get $strap_m5 pitch] -offset [dict get $strap_m5 offset]
add_pdn_stripe -grid core -layer M6 -width [dict get $strap_m6 width] -spacing [dict get $strap_m6 spacing] \
    -pitch [dict get $strap_m6 pitch] -offset [dict get $strap_m6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Data SRAMs: the core's M5 straps run over them and join their M4 rails.
define_pdn_grid -name data_sram -macro -cells $data_sram -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid data_sram -layers {M4 M5}

# Tag SRAMs stand in the middle of the slice, farthest from the edges, and
# the core straps cross each of them only two or three times. Their own M5
# straps join every rail to M6 at a finer pitch.
define_pdn_grid -name tag_sram -macro -cells $tag_sram -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid tag_sram -layer M5 -width [dict get $strap_tag_m5 width] \
    -spacing [dict get $strap_tag_m5 spacing] -pitch [dict get $strap_tag_m5 pitch] \
    -offset [dict get $strap_tag_m5 offset]
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}

pdngen
