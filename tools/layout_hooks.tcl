# CLOCK TREE
# laypnr spends skew on data paths unless it is bounded.
dict set tool_option_table clock_tree_synthesis [list -max_skew $clock_skew_target]

# HOLD REPAIR
# laypnr pads ends that already meet the hold margin while the rows have room.
dict set tool_option_table repair_timing_hold [list -hold_missed_only]
