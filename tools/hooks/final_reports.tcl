# Paths that miss in the final layout, by register
report_failing_paths -format tsv -slack_max 0 -file $out/final_failing_paths.tsv

# The run ends on a legal, filled placement, a joined grid, a built tree, a
# clean route and met setup, hold and limits. The checks time the first
# corner (SS); hold at FF is in final_timing.rpt.
check_run -allow STA-1556 {placement power_grid clocked timed routed route_violations setup hold limits}
