# counter_engine layout settings by stage (um unless named otherwise)

# Floorplan. The die is 3:2 with the long side north. Its width follows from
# four slices and three channels, its height from the two rows, the channel
# between them, the south strip and what is left for the north band.
set site asap7sc7p5t
set slice_master counter_slice
set channel_max 12.0
set side_margins_min 4.0
set strip_min 10.0
set band_min 56.0
set core_margin 1.08
set row_gap 2.16

# Slices sit on a common multiple of the track pitches of M1 to M7, the site
# and the row, so that their pins stay on the top's tracks.
set slice_grid_x 1.728
set slice_grid_y 4.32

# Taps. The kit allows 30 um from any cell to a tap.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins. North pins go west to east in the DRAM controller's order, buses from
# bit 0 up. South pins go in their listed order, centred under the middle.
set pin_layer M5
set pin_length 0.384
set pin_min_tracks 3
set north_pins {
    hot_valid hot_ready hot_data
    sample0_valid sample0_ready sample0_page sample0_write
    sample1_valid sample1_ready sample1_page sample1_write
    sample2_valid sample2_ready sample2_page sample2_write
    sample3_valid sample3_ready sample3_page sample3_write
    fill_req_valid fill_req_ready fill_req_addr
    fill_resp_valid fill_resp_ready fill_resp_data
    wb_valid wb_ready wb_addr wb_data
}
set south_pins {
    clk rst_n apb_clk apb_rst_n
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
    scan_en scan_mode scan_in scan_out
}
set south_pin_pitch 1.44

# Power grid. Rails on M1 and M2 on the rows, straps on M5 and M6 in the
# band and the strip, M7 straps over the whole die, which join the slices'
# supply pins, and an M8 and M9 mesh on top. Supply bumps sit 50 um apart
# for each rail, in columns on the slices' centre lines, VSS half a pitch
# north of VDD, and the mesh puts two straps of a net under every bump.
# The M7 straps come in VDD and VSS pairs, twelve to a slice column, one of
# them on each slice's centre line. At 0.288 um a pair takes 5.3% of the M7
# tracks over a near slice, which the far row's nets need (run 25).
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 pitch 10.8 offset 1.35}
set strap_m7 {width 0.288 spacing 0.096 per_column 12}
set mesh_width 1.6
set mesh_pitch 10.0
set bump_pitch 50.0
set bump_size 16.0
set supply_layer M9

# Placement. The south strip takes the APB slave, both reset synchronisers
# in the apb_clk domain and what feeds only them; everything else is placed in the north band,
# apart from one repeater on each net across the channel between the slice
# rows. Synthesis gives one tie cell of each kind, and the placement gives
# each constant pin its own beside it.
# The clk reset synchroniser stands in the band, on a leaf of the band's tree.
# In the strip, near the root, it was clocked 88 ps before the mean of the
# port registers (run 16), and its leaf hung from the band's tree by a wire
# back across the die.
set place_density 0.55
set strip_seeds {u_apb_slave.* u_apb_reset_sync.* u_clk_reset_apb_sync.*}
set crossing_buffer BUFx16f_ASAP7_75t_R
set channel_buffer BUFx16f_ASAP7_75t_R
set far_row_buffer BUFx16f_ASAP7_75t_R
set channel_max_loads 8
set tie_ports {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set tie_separation 0.5

# Scan: chains of each clock, by index of scan_in and scan_out. Chains 0 to
# 31 run inside the slices. After the tree the clk chains are stitched again
# leaf by leaf, with a lockup latch where a chain passes to another leaf.
set scan_chains {clk {32 33 34 35} apb_clk {36}}
set scan_band 4.32
set scan_sync_first {*_sync.first*}
set lockup_latch DLLx1_ASAP7_75t_R

# Routing. The slices keep to M1 to M6, so the top has M7 to itself over them.
set min_routing_layer M2
set max_routing_layer M7

# Beside the slice rows, the west and east margins are closed to M2 to M6.
# In run 16 the router had put far-row nets into the west margin, 1.7 um
# wide, on M3 and M5 next to each other for 165 um, and sign-off read slews
# of up to 461 ps at 22 of their pins. Closing the channels between the
# columns too left M7 over the slices short of tracks, and detailed routing
# did not converge (run 18).
set column_closed_layers {M2 M3 M4 M5 M6}
set clock_routing_layers M4-M7

# Clock tree. A trunk of our own takes clk from the south pin through the
# strip and the channel to the foot of the band, an H-tree in the channel
# drives the slices' clock pins, and a wire along the band drives the clock
# gates in groups. The tree builder builds the rest: the ungated registers'
# tree and each clock gate's. Each stage of the trunk crosses a slice row,
# about 165 um of M7 with no row on the way, so its buffers are the
# strongest.
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_branch_buffer BUFx16f_ASAP7_75t_L
set clock_near_pin_buffer BUFx16f_ASAP7_75t_L
set clock_far_pin_buffer BUFx12_ASAP7_75t_L
set clock_gate_buffer BUFx12_ASAP7_75t_L
set clock_gate_span 60
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30

# Balance (ps). A slice's flops see clk 213.8 ps after its pin at SS, the
# mean by the slice's own target check (202.8 to 223.4 ps over its 7,175
# flops), and the top's registers are brought to that mean. Branches are
# delayed by chains of BUFx2, about 22 ps each at SS, and trimmed by their
# threshold, about 6 ps a step, to within 4 ps.
set slice_clock_insertion 213.8
set clock_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set clock_delay_step 22
set clock_threshold_step 6
set clock_balance_tolerance 4
set clock_balance_rounds 8

# Clock slew at the registers is held to 60 ps at TT, and the tree is built
# at SS, so it is given 65 ps there.
set clock_max_sink_slew 65

# Timing repair (ps). The delay cells are free for hold repair alone.
# Sign-off read the input ports of run 12 27 ps worse than the flow did (the
# worst -17.0 ps against +10.4 ps), so setup is repaired with 40 ps in hand.
set setup_margin 40
set hold_margin 10
set routed_hold_margin 15
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Slew margin (percent) of the electrical repair. The wires over the slices
# run 165 to 340 um with no row on the way, and the routed top still had 25
# pins over the slew limit by the flow's extraction and 166 by sign-off's
# (run 12), so the repair aims at four fifths of the limit.
set slew_margin 20

# Fill, in each threshold. The half-width filler closes gaps of one site.
set filler_cells {}
foreach threshold {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$threshold FILLERxp5_ASAP7_75t_$threshold
}
