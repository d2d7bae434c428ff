# Synthesis of one level with gatesyn, driven by the variables of tools/tools.mk

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries, cells first because the first one sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
flow_source $::env(SYNTH_RC_TCL)

# Sources, one path a line, relative to the repository root
set sources {}
set include_dirs {}
set list_file [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> dir]} {
        lappend include_dirs -include $dir
    } elseif {[string match "\[-+\]*" $line]} {
        error "$::env(SYNTH_FILELIST): unsupported option '$line'"
    } else {
        lappend sources $line
    }
}
close $list_file

# Models of the hard macros may sit in the list for simulation; synthesis keeps
# them as the library's cells.
set read_options [list -top $top {*}$include_dirs]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources

# Registers stay as written, by name and polarity, so that the sign-off's RTL
# check and the equivalence checker can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates that the RTL instantiates stay, also those that are always open.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/synth_stages

report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 -format end > $out_dir/synth_checks.rpt
report_estimate > $out_dir/synth_estimate.rpt
write_netlist $out_dir/synth.v
