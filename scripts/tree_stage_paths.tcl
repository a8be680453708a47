# Paths of a tree-stage database at one corner, with parasitics estimated from placement.
# The flow's own reports load every corner in one session, where the forwarded tx_clk takes
# its latency from the fast corner against slow data, so ports are judged here one corner at a time.
# Run as ODB=4_cts.odb CORNER=slow_1p08V_125C [SDC=...] openroad -exit scripts/tree_stage_paths.tcl

set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. constraints func.sdc]}]

source [file join [file dirname [info script]] corner_libraries.tcl]

# Layout, with the platform's wire model
read_db $::env(ODB)
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
estimate_parasitics -placement

# Worst setup and hold of each path group, then the tx outputs and the worst removal check
foreach side {max min} check {setup hold} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    puts [format "%s %s slack %.3f ns, %s to %s" $corner $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
foreach port {tx_fail tx_valid tx_sof} {
  foreach side {max min} check {setup hold} {
    set path [lindex [find_timing_paths -through [get_ports $port] -path_delay $side] 0]
    if {$path eq ""} {
      puts "Error: no $check path through $port"
      exit 1
    }
    puts [format "%s %s %s slack %.3f ns" $corner $port $check [get_property $path slack]]
  }
}
report_checks -through [get_ports tx_fail] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -path_group asynchronous -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3

# Worst removal checks, on reset pins
foreach path [find_timing_paths -path_group asynchronous -path_delay min -group_path_count 4 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%s removal slack %.3f ns, %s to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -from [get_pins {u_core.u_reset.u_core_reset.stage[1]*/Q}] \
  -to [get_pins -hierarchical {u_core.u_banks.recv_bank*.g_capture*/RESET_B}] -path_delay min -sort_by_slack] 0]
puts [format "%s removal of the receive-bank capture flops slack %.3f ns at %s" $corner [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
