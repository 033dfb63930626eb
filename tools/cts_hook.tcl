# laypnr: the tree builder spends skew on setup paths unless it is bounded,
# and repair_timing then moves the tree's arrivals further. The bound keeps
# the spread at the registers inside the tree's own target.
lappend tree_options -max_skew $::env(CTS_SKEW_LIMIT)
