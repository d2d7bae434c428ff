# Paths that miss in the ECO slice, by register
report_failing_paths -format tsv -slack_max 0 -file $out/eco_failing_paths.tsv

# The ECO ends as the final stage does: on a legal, filled placement, a
# joined grid, a built tree, a clean route and met setup, hold and limits.
# The checks time the first corner (SS); hold at FF is in eco_timing.rpt.
check_run -allow STA-1556 {placement power_grid clocked timed routed route_violations setup hold limits}
