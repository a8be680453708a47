# Worst setup and hold slack through one port at one corner of a routed database

set corner $::env(CORNER)
set port [expr {[info exists ::env(PORT)] ? $::env(PORT) : "spi_mosi"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. constraints func.sdc]}]

source [file join [file dirname [info script]] corner_libraries.tcl]

# Layout and parasitics
read_db $::env(ODB)
read_spef $::env(SPEF)

# Constraints, timed like sign-off
set clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# Worst path each way
set through [get_ports $port]
foreach side {max min} check {setup hold} {
  set path [lindex [find_timing_paths -through $through -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    puts "Error: no $check path through $port"
    exit 1
  }
  puts [format "%s %s %s slack %.3f ns, %s to %s" $corner $port $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -through $through -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 3
