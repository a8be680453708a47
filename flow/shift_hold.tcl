# Hold in scan shift, on the built tree. In shift mode one tester clock drives
# core_clk, rx_clk and spi_sck, so paths that cross clock domains in functional
# use are timed there as one clock, and their D-pin hold checks stand although
# scan_en deselects D (the kit's Liberty gives that check no condition). The
# flow's own repair sees them as asynchronous, so they are repaired here, in a
# session that holds only the shift-mode constraints.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(GOMELO_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The transmit outputs are balanced by hand against the forwarded clock, whose
# latency mixes the two corners loaded here
set_false_path -hold -to [get_ports {tx_valid tx_sof tx_data[*] tx_fail}]

estimate_parasitics -placement
puts "shift hold before repair"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift hold after repair"
report_worst_slack -min -digits 3

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
