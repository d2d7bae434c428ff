# The tree builder spends skew on data paths unless -max_skew bounds it, and
# port registers must stay within 30 ps of the mean arrival. It aims at four
# fifths of -max_sink_slew at the registers' clock pins.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_sink_slew $clock_max_sink_slew
