# The run ends on a joined grid; cells are not placed yet.
check_run {power_grid}
