# The builder spends skew on timing unless -max_skew bounds it. Copies of the clock gates
# let each gate sit lower in the tree, nearer the mean arrival of its registers.
clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
    -max_skew $::clock_max_skew -max_slew $::clock_max_slew -no_inverters -clone_clock_gates
