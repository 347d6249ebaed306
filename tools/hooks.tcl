# Options of laypnr beyond OpenROAD's, which the stages of flow/ append

# The tree builder spends skew on data paths unless a bound stops it, and
# that would move the port registers off the mean arrival that the port
# budgets count from. 150 ps leaves the 300 ps that sign-off allows at
# the ports for routing and corners.
set ::clock_tree_options {-max_skew 0.15}
