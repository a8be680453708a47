# Port budgets count from the built tree, so the constraints are read again
# with propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $::env(GOMELO_ROOT)/flow/gomelo_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Forwarded-clock outputs, then gated trees whose root drives more than 8 branches
source $::env(GOMELO_ROOT)/flow/tx_balance.tcl
source $::env(GOMELO_ROOT)/flow/clock_fanout.tcl
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
