# counter_slice constraints, all modes (ps and fF)

# Sign-off names the mode, func or shift. Synthesis and layout name none and get
# the flow mode, which leaves scan_en free so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Clock
set period 1000
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan enable per mode
if {$mode eq "func"} {
    # Functional mode runs with the scan multiplexers on D.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode runs with the scan multiplexers on SI and every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads. A far-row slice drives each output to a register in the
# north band, over about 170 um of bare M7 above the near slice and up to
# 20 um in the band. At the kit's estimate of 0.173 fF/um that is 33 fF, and
# the register or buffer pin adds about 1 fF, so every output is loaded with
# 35 fF. The near row sees less, but all eight slices share one layout.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 35 [all_outputs]

# Port budgets: the delay that the top keeps outside the slice, counted from
# the mean clock arrival at our port registers. The figures are flat timing of
# run 19 plus margins (Integration notes, Slice port budgets). Output minima
# stay at 0 ps where the top needs more: its own hold repair delays the data
# once, where a row needs it, while a fix here is copied into all eight slices.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$outside -max 485 [get_ports rst_n]
set_input_delay {*}$outside -min 15 [get_ports rst_n]

# Request interface
set request_inputs [get_ports {req_valid req_line[*] req_index[*] req_reads[*] req_writes[*] req_sweep req_halve}]
set_input_delay {*}$outside -max 660 $request_inputs
set_input_delay {*}$outside -min 30 $request_inputs
set_output_delay {*}$outside -max 430 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# Fill request interface
set fill_request_outputs [get_ports {fill_req_valid fill_req_line[*]}]
set_output_delay {*}$outside -max 735 $fill_request_outputs
set_output_delay {*}$outside -min 0 $fill_request_outputs
set_input_delay {*}$outside -max 570 [get_ports fill_req_credit]
set_input_delay {*}$outside -min 50 [get_ports fill_req_credit]

# Fill data interface
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 760 $fill_inputs
set_input_delay {*}$outside -min 35 $fill_inputs
set_output_delay {*}$outside -max 505 [get_ports fill_credit]
set_output_delay {*}$outside -min 10 [get_ports fill_credit]

# Write-back interface
set writeback_outputs [get_ports {wb_valid wb_line[*] wb_data[*] wb_sweep}]
set_output_delay {*}$outside -max 635 $writeback_outputs
set_output_delay {*}$outside -min 0 $writeback_outputs
set_input_delay {*}$outside -max 580 [get_ports wb_credit]
set_input_delay {*}$outside -min 30 [get_ports wb_credit]

# Status
set_output_delay {*}$outside -max 645 [get_ports tag_error]
set_output_delay {*}$outside -min 0 [get_ports tag_error]

# Scan interface. The chains run to and from the top's scan ports, which keep
# 4 ns outside the engine. Outside shift mode the maximum is only there so
# that no endpoint is left unconstrained, and the minimum holds in every mode.
set scan_input_budget 650
set scan_output_budget 650
if {$mode eq "shift"} {
    set scan_input_budget 5530
    set scan_output_budget 4825
}
set_input_delay {*}$outside -max $scan_input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -5 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en changes only at the shift clock. The flow, which leaves it free,
# gives it the whole functional cycle, which still asks for a buffer tree.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_en]
    set_input_delay {*}$outside -min -5 [get_ports scan_en]
}
