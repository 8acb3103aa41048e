# Timing repair behind the clock tree
# The SDC is read again with the tree built, so that the port budgets count from the registers'
# mean clock arrival. SDC_FILE is unset in this step, so the path comes as FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
