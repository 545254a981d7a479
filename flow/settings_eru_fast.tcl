# PATHS
set build_dir build/eru_fast/flow
set report_dir build/eru_fast/flow/reports

# CLOCKS
set core_period_ps 833

# CLOCK TREE
# The tree at this period is deep enough that the builder joins its trunk in
# twos to fours, starting at the root, with the buffers of a joint side by side.
set clock_sibling_reach 5.0
