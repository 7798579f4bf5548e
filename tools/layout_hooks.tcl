# CLOCK TREE
# laypnr spends skew on data paths unless it is bounded.
dict set tool_option_table clock_tree_synthesis [list -max_skew $clock_skew_target]
