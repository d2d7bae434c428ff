# Paths that miss behind the tree, by register
report_failing_paths -format tsv -slack_max 0 -file $out/cts_failing_paths.tsv

# The run ends on a legal placement, a joined grid, a built tree and no
# untimed endpoint. The checks time the first corner (SS) and say so
# (STA-1556), which is what they need.
check_run -allow STA-1556 {placement power_grid clocked timed}
