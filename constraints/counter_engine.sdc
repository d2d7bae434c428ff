# counter_engine constraints, all modes (ps and fF)

# Sign-off names the mode. Without one, as in synthesis and layout, scan_en is
# left free, so that the paths of both modes are repaired and scan_en gets a
# buffer tree.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clocks
set clk_period 1000
set apb_period 10000
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The slices' SRAMs have a typical view only. Their Liberty is loaded with the
# slices' views, and flat timing reaches them.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
}

# Scan controls by mode
if {$mode eq "func"} {
    # Functional mode runs with the scan multiplexers on D, the clock gates on
    # their enables and the reset synchronisers in use.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
    # Shift mode runs with the scan multiplexers on SI, every clock gate open
    # and the reset synchronisers bypassed.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    # Layout holds scan_mode at 0. It only selects the reset synchronisers'
    # bypass and never switches in use, and left free its paths into the
    # apb_clk logic would be held to the crossing bound of one clk period.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at our port registers. Every
# mode keeps every port timed; the interfaces' budgets hold in all of them.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Hot-page report
set hot_outputs [get_ports {hot_valid hot_data[*]}]
set_output_delay {*}$clk_outside -max 550 $hot_outputs
set_output_delay {*}$clk_outside -min 0 $hot_outputs
set_input_delay {*}$clk_outside -max 550 [get_ports hot_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports hot_ready]

# Sample lanes
set sample_inputs [get_ports {sample*_valid sample*_page[*] sample*_write}]
set sample_outputs [get_ports {sample*_ready}]
set_input_delay {*}$clk_outside -max 400 $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs
set_output_delay {*}$clk_outside -max 400 $sample_outputs
set_output_delay {*}$clk_outside -min 0 $sample_outputs

# Fill request
set fill_request_outputs [get_ports {fill_req_valid fill_req_addr[*]}]
set_output_delay {*}$clk_outside -max 500 $fill_request_outputs
set_output_delay {*}$clk_outside -min 0 $fill_request_outputs
set_input_delay {*}$clk_outside -max 500 [get_ports fill_req_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports fill_req_ready]

# Fill response
set fill_response_inputs [get_ports {fill_resp_valid fill_resp_data[*]}]
set_input_delay {*}$clk_outside -max 450 $fill_response_inputs
set_input_delay {*}$clk_outside -min 0 $fill_response_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports fill_resp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports fill_resp_ready]

# Write-back
set writeback_outputs [get_ports {wb_valid wb_addr[*] wb_data[*]}]
set_output_delay {*}$clk_outside -max 500 $writeback_outputs
set_output_delay {*}$clk_outside -min 0 $writeback_outputs
set_input_delay {*}$clk_outside -max 500 [get_ports wb_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports wb_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan. Chains 0 to 35 shift on clk and chain 36 on apb_clk. Outside shift
# mode the scan ports get a token 100 ps, which keeps their ends timed for
# hold.
set clk_scan_inputs [get_ports {scan_en scan_mode}]
set clk_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {$mode eq "shift" ? 4000 : 100}]
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

if {$mode ne "shift"} {
    # Scan data only moves on the 10 ns test clock, so outside shift mode a
    # setup check at the clk period means nothing; hold stays checked.
    set_false_path -setup -from [get_ports {scan_in[*]}]

    # Likewise for the ends of the chains.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# In layout scan_en is free. It only switches between shift and capture, on
# the 10 ns test clock, so its tree gets half of that rather than a clk
# period, also into the apb_clk flops, which the crossing bound would hold
# to one clk period.
if {$mode eq "flow"} {
    set_max_delay 5000 -from [get_ports scan_en]
}

# Resets. rst_n and apb_rst_n are asynchronous and only reach the flops of
# reset synchronisers, which retime the release, and in shift mode the bypass
# behind them. They are timed in their own clock from the mean
# clock arrival, like the ports' budgets: the release as a recovery check at
# the synchroniser, within one period of a 100 ps budget outside, and the
# zero minimum keeps the removal and hold checks.
set_input_delay {*}$clk_outside -max 100 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 100 [get_ports apb_rst_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]

# rst_n also has a synchroniser in the apb_clk domain, which holds an APB
# access while the clk domain is in reset. That path is a crossing into
# apb_clk and keeps the crossing bound below.

# In shift mode scan_mode hands rst_n past that synchroniser to the APB
# slave's flops. The tester holds rst_n while it shifts, so the path keeps
# half the 10 ns test clock, as scan_en does, rather than the crossing bound
# of one clk period, of which the port's input delay alone takes about 700 ps.
if {$mode eq "shift"} {
    set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n] -to [get_clocks apb_clk]
}

# Crossings between clk and apb_clk. The APB request and acknowledge pass
# two-flop synchronisers, and the handshake holds address, write data and
# read data stable while they cross.

# Held address and write data settle within one clk period, ahead of the
# synchronised request that qualifies them.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] 1000

# Held read data settles within one clk period, ahead of the synchronised
# acknowledge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] 1000

# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Likewise in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
