# Placed paths that miss, by register: where the time goes and how far they run
report_failing_paths -format tsv -slack_max 0 -file $out/place_failing_paths.tsv

# The run ends on a legal placement, a joined grid and no untimed endpoint.
check_run {placement power_grid timed}
