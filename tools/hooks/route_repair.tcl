# Setup, hold and limits on extracted wires, rerouted and extracted again
# each round.
# Hold falls from about 10 ps on global routes to 2 ps once routed (ports
# into the fill landing buffers), so the margins are asked for again here.
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin $slew_margin]
