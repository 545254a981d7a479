# PATHS
set build_dir build/eru_fast/flow
set report_dir build/eru_fast/flow/reports

# CLOCKS
set core_period_ps 833
