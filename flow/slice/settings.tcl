# counter_slice layout settings by stage (um unless named otherwise)

# Floorplan
set die_width 140.832
set die_height 158.76
set core_margin_x 1.296
set core_margin_y 2.16
set site asap7sc7p5t

# Macros sit on a grid that keeps their M4 pins on tracks and their edges on
# sites and rows. Data SRAMs go west to east in name order (ways 0 to 3), and
# the tag SRAM of ways 0 and 1 goes west.
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_halo 2.16
set data_sram fakeram_256x128
set tag_sram fakeram7_64x28
set data_sram_order {}
set tag_sram_order {*u_tag_low.* *u_tag_high.*}
set data_back_gap 0.864
set tag_gap 16.848
set tag_rise 12.96

# Taps. The kit allows 30 um from any cell to a tap.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins. Signal pins go west to east on the north edge in this order, buses
# from bit 0 up; scan pins go on the south edge below the two logic columns.
set pin_layer M5
set pin_length 0.384
set pin_clearance 0.048
set north_pins {
    clk rst_n
    req_valid req_line req_index req_reads req_writes req_sweep req_halve req_credit
    fill_req_valid fill_req_line fill_req_credit
    fill_valid fill_data fill_credit
    wb_valid wb_line wb_sweep wb_data wb_credit
    tag_error
}
set south_pins_west {scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set south_pins_east {scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set south_pin_pitch 1.536

# Power grid
set rail_width 0.018
# The M5 offset keeps every strap pair at least 2.8 um clear of the SRAM pin
# edges on their logic side, where the M4 pin escapes climb to M5. At 0.3 a
# pair stood on the pins of way 0 and 0.4 um in front of those of way 2.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 3.96}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_tag_m5 {width 0.12 spacing 0.072 pitch 1.728 offset 0.5}
set supply_pin_layer M6

# Placement
set place_density 0.60

# Spare cells. One group stands in each logic column beside counter_update's
# cells, and each group can take the whole late change by itself. They are
# LVT because the change adds logic to placed paths, and a metal-only change
# cannot swap a threshold later. Every input is tied low by a tie cell of its
# own, and the flops' clock pins go on the clock port's net, so that the tree
# reaches them.
set spare_cells {
    XOR2x2_ASAP7_75t_L 3
    XNOR2x2_ASAP7_75t_L 3
    FAx1_ASAP7_75t_L 2
    MAJx2_ASAP7_75t_L 2
    AND2x2_ASAP7_75t_L 2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    INVx2_ASAP7_75t_L 2
    BUFx4f_ASAP7_75t_L 2
    SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock clk
set spare_row_length 4.0

# Scan: chains of each clock, by index of scan_in and scan_out
set scan_chains {clk {0 1 2 3}}
set scan_band 4.32
set scan_sync_first {}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set clock_routing_layers M4-M6

# Clock tree. The SRAM clock pins are taken off the clock while the tree is
# built and hung on the register tree after it.
set sram_clock_pin clk
set sram_leaf_buffer BUFx24_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30

# Clock slew at the registers is held to 60 ps at TT, so the tree is built
# for 65 ps at SS. The leaves that take an SRAM's clock pin get the strongest
# buffer (sram_leaf_buffer above), since that pin doubles their load.
set clock_max_sink_slew 65

# Timing repair (ps). The delay cells are free for hold repair alone.
set setup_margin 10

# Slew margin (percent) of the electrical repair
set slew_margin 0
set hold_margin 10
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Sign-off counts the port delays from a register whose clock arrives about
# 8 ps earlier at FF than the pin that the flow picks, so input hold reads
# that much tighter there. The repair on extracted wires asks for more.
set routed_hold_margin 20

# Fill, in each threshold, since a gap takes the implant of its neighbours.
# The half-width filler closes gaps of one site.
set filler_cells {}
foreach threshold {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}
