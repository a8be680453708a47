# Clock arrival at the port registers and at the macros with their capture
# registers, from the built tree, at one corner.
# Usage: openroad -exit scripts/clock_report.tcl  (env ODB, CORNER = slow or fast, SPEF optional)
read_db $::env(ODB)
set corner $::env(CORNER)
set libs [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_[expr {$corner eq "slow" ? "1p08V_125C" : "1p32V_m40C"}].lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_${corner}_[expr {$corner eq "slow" ? "1p08V_3p0V_125C" : "1p32V_3p6V_m40C"}].lib]
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[expr {$corner eq "slow" ? "slow_1p08V_125C" : "fast_1p32V_m55C"}].lib
}
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

proc summary {label pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    puts [format "%-36s no clock pins found" $label]
    exit 1
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-36s %5d pins  insertion %.3f to %.3f ns, mean %.3f, spread %.3f ns" \
    $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Registers on the ports: the endpoints of the paths from each input and the
# startpoints of the paths to each output
proc port_registers {ports direction} {
  set pins {}
  foreach port $ports {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $port -path_delay max -group_path_count 20 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay max -group_path_count 20 -endpoint_path_count 1]
    }
    foreach path $paths {
      set pin [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
      set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
      if {[llength $clock_pin]} {
        lappend pins [get_full_name $clock_pin]
      }
    }
  }
  return [get_pins [lsort -unique $pins]]
}

puts "corner $corner"
summary "rx port registers (rx_clk)" [port_registers [get_ports {rx_valid rx_sof rx_data[*] rx_rel[*]}] in]
summary "tx port registers (rx_clk)" [port_registers [get_ports {tx_valid tx_sof tx_data[*] tx_fail}] out]
summary "SPI port registers (spi_clk)" [port_registers [get_ports {spi_mosi spi_csn}] in]
summary "macro clock pins (core_clk)" [get_pins -quiet */A_CLK]
summary "capture registers (core_clk)" [get_pins -quiet *read_byte*/CLK]
summary "all core_clk registers" [all_registers -clock core_clk -clock_pins]
summary "all rx_clk registers" [all_registers -clock rx_clk -clock_pins]
summary "all spi_clk registers" [all_registers -clock spi_clk -clock_pins]
