# Ends a stage of the top ($stage: cts, route or final): failing paths by
# register, then the checks by which the run ends. The checks time the first
# corner (SS) and say so (STA-1556).
report_failing_paths -format tsv -slack_max 0 -file $out/${stage}_failing_paths.tsv

# Twelve APB inputs are read by nothing (apb_paddr[1:0], apb_pwdata[31:22]).
# Once the tree is built, laypnr's own check 'timed' counts such an input as
# an untimed end, so that check is made here: every unconstrained endpoint
# that check_setup lists fails it, except an input port without a load.
set unread {}
foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unread [get_full_name $port]
    }
}
with_output_to_variable listing {check_setup -verbose -unconstrained_endpoints}
set untimed {}
foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name] || $name in $unread} {
        continue
    }
    lappend untimed $name
}
set timed_state [expr {[llength $untimed] ? "fail" : "pass"}]
set timed_text "[llength $untimed] untimed ends besides [llength $unread] inputs that nothing reads"
if {[llength $untimed]} {
    append timed_text ", first [lrange $untimed 0 4]"
}

# Setup, hold and limits of the final layout are in final_timing.rpt and are
# judged by the sign-off. The final stage writes its views whatever they
# show, so that a layout with misses can still be signed off and its misses
# listed.
set stage_checks [dict get {
    cts {placement power_grid clocked}
    route {placement power_grid clocked routed route_violations}
    final {placement power_grid clocked routed route_violations}
} $stage]
check_run -allow STA-1556 -note [list timed $timed_state $timed_text] $stage_checks
