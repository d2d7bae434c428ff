# Estimates from here on foretell extraction by the kit's rules, as in the
# route stage (repair_settings.tcl). The tree builder sizes its trees on
# them, and the branches are balanced on them.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# The band's trees behind the trunk, each clock gate's and apb_clk's, with the
# skew bound of cts_tree.tcl. The constraints cut hold both ways between clk
# and apb_clk, so neither tree is made to wait for the other to spare hold
# cells (-no_tree_balance). The nets that the trunk leaves to the tree builder
# are listed (-clk_nets), or it would buffer the trunk again.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew -no_tree_balance -clk_nets $clock_tap_nets
