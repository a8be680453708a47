# Standard-cell power of one activity dump, summed by unit. Run as
#   POWER_DB=... POWER_SDC=... POWER_SPEF=... POWER_VCD=... openroad -exit scripts/power_units.tcl
# A cell belongs to the first unit below whose name starts its own.
# Clock-tree buffers carry the name of the net they drive, so they are counted
# apart.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
read_vcd -scope power_tb/bench/dut $::env(POWER_VCD)

set units {
  u_core.trial[0] u_core.trial[1] u_core.trial[2]
  u_core.u_rx_link u_core.u_rx_fifo u_core.u_receive u_core.u_pipeline
  u_core.u_select u_core.u_output_gate u_core.u_output u_core.u_banks
  u_core.u_tx_fifo u_core.u_tx_link u_core.u_registers u_core.u_spi
  u_core.u_mbist u_core.u_counters u_core.u_reset u_core
}

# The gate or pad above a clock buffer, through the buffers between them
proc clock_tree_root {inst} {
  while {[regexp {^clk(buf|fan|load)} [$inst getName]]} {
    set driver NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
    }
    if {$driver eq "NULL"} {
      return [$inst getName]
    }
    set inst $driver
  }
  return [$inst getName]
}

foreach name {other clock_tree} {
  set total($name) 0.0
  set count($name) 0
}
foreach unit $units {
  set total($unit) 0.0
  set count($unit) 0
}

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master] || [string match sg13g2_IOPad* $master]} {
    continue
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set name [string map {\\ {}} [get_full_name $cell]]
  set unit other
  if {[regexp {^clk(buf|fan|load)} $name]} {
    set unit clock_tree
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst $name]
    }
    set root [expr {$inst eq "NULL" ? $name : [clock_tree_root $inst]}]
    if {![info exists tree($root)]} {
      set tree($root) 0.0
    }
    set tree($root) [expr {$tree($root) + $power}]
  } else {
    foreach candidate $units {
      if {[string first $candidate $name] == 0} {
        set unit $candidate
        break
      }
    }
  }
  set total($unit) [expr {$total($unit) + $power}]
  incr count($unit)
}

puts [format "%-24s %8s %10s" unit cells "power mW"]
foreach root [lsort [array names tree]] {
  puts [format "tree %-60s %10.3f" $root [expr {$tree($root) * 1000.0}]]
}
foreach unit [concat $units other clock_tree] {
  if {$count($unit) > 0} {
    puts [format "%-24s %8d %10.3f" $unit $count($unit) [expr {$total($unit) * 1000.0}]]
  }
}
