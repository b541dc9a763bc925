# Port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(APRICOT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
