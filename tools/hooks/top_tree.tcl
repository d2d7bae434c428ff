# The top's trees, with the skew bound of cts_tree.tcl. The constraints cut
# hold both ways between clk and apb_clk, so neither tree is made to wait for
# the other to spare hold cells (-no_tree_balance).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew -no_tree_balance

# The band's flops spread over about 40 ps on the routed top of run 14, over
# the bound, with the gated branches the earliest. The tree is evened out
# once more against the same bound, keeping the worst slack.
repair_clock_tree -max_skew $clock_max_skew
