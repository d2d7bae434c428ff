# Paths that miss on extracted wires, by register
report_failing_paths -format tsv -slack_max 0 -file $out/route_failing_paths.tsv

# The run ends on a legal placement, a joined grid, a built tree, no untimed
# endpoint and a clean route. The checks time the first corner (SS).
check_run -allow STA-1556 {placement power_grid clocked timed routed route_violations}
