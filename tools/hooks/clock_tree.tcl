# Clock tree evened out after it is built

# The tree builder balances the gated branches coarsely: at the top, registers
# behind different clock gates came up to 80 ps apart. Even the tree out by
# skew alone, ahead of the bank macros' early clocks and of timing repair.
repair_clock_tree -max_skew 20 -judge_by skew -no_timing
