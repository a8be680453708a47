# Standard-cell power of one activity dump by unit, by clock-tree level and by kind of cell.
# Run as POWER_DB=... POWER_SDC=... POWER_SPEF=... POWER_VCD=... openroad -exit scripts/power_units.tcl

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

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc stop {message} {
  puts "POWER UNITS FAIL: $message"
  exit 1
}

# Activity annotation
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output bidirect}} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  }
}
set annotation [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity annotated on %d of %d pins (%.1f%%)" $annotated $pins $annotation]
if {$annotation < 95.0} {
  stop "activity annotated on [format %.1f $annotation]% of pins, below 95%"
}

# Units by instance name, first match wins
set units {}
foreach k {0 1 2 3} {
  lappend units u_core.trial\[$k\].u_trial.u_key_equation "trial $k K"
  lappend units u_core.trial\[$k\].u_trial.u_chien_forney "trial $k C"
  lappend units u_core.trial\[$k\].u_trial "trial $k rest"
}
lappend units \
  u_core.u_receive.syndrome syndromes \
  u_core.u_receive.sorter_ sorter \
  u_core.u_receive.erasure_q sorter \
  u_core.u_receive "receive write path" \
  u_core.u_rx_link "rx link" \
  u_core.u_rx_fifo "rx FIFO" \
  u_core.u_pipeline "pipeline control" \
  u_core.u_select select \
  u_core.u_output "output stage" \
  u_core.u_tx_fifo "tx FIFO" \
  u_core.u_tx_link "tx link" \
  u_core.u_banks "bank control" \
  u_core.u_registers "registers and SPI" \
  u_core.u_spi "registers and SPI" \
  u_core.u_mbist MBIST \
  u_core.u_reset "reset and control" \
  u_core.u_counters counters \
  scan_lockup_ scan \
  pad_scan_out scan \
  pad_tx_ "tx link" \
  pad_spi_miso "registers and SPI"

set unit_order {}
foreach {prefix unit} $units {
  if {$unit ni $unit_order} {
    lappend unit_order $unit
  }
}

# Cells flat-named by synthesis or the flow carry no unit in their name
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  foreach {prefix unit} $::units {
    if {[string first $prefix $name] == 0} {
      return $unit
    }
  }
  if {[string match u_core.* $name]} {
    stop "no unit for $name"
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Kind of each standard cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    set kind($name) macro
  } elseif {[string match PAD* $type] || $type eq "COVER"} {
    set kind($name) pad
  } elseif {$type ne "CORE"} {
    set kind($name) physical
  } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
    set kind($name) physical
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set kind($name) gate
  } elseif {[regexp {^sg13g2_(sdf|df|dl)} $master] && ![string match sg13g2_dlygate* $master]} {
    set kind($name) register
  } else {
    set kind($name) combinational
  }
}

# Clock trees, from each clock pad through buffers, inverters and gates to the clock pins they drive
set clock_pads {pad_core_clk core_clk pad_rx_clk rx_clk pad_spi_sck spi_sck}
set tree_cells {}
set sinks {}
foreach {pad clock} $clock_pads {
  set pad_inst [$block findInst $pad]
  if {$pad_inst eq "NULL"} {
    stop "no clock pad $pad"
  }
  set source_pin($clock) "$pad/p2c"
  set queue [list [list [lindex [output_nets $pad_inst] 0] ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set through [expr {$kind($name) eq "gate" && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$through && $kind($name) eq "combinational" && [regexp {^sg13g2_(buf|inv)_} $master]} {
        set through 1
      }
      if {$through} {
        if {[info exists domain($name)]} {
          stop "$name is reached twice from the clock pads"
        }
        set domain($name) $clock
        set tree_parent($name) $parent
        lappend tree_cells $name
        foreach out [output_nets $inst] {
          lappend queue [list $out $name]
        }
      } elseif {$kind($name) in {register macro}} {
        lappend sinks [list $name $clock $parent [[$iterm getMTerm] getName]]
      }
    }
  }
}

# Gate above each tree cell and each clocked cell, and the root gate of each branch
foreach name $tree_cells {
  set parent $tree_parent($name)
  if {$parent eq ""} {
    set gate_above($name) ""
  } elseif {$kind($parent) eq "gate"} {
    set gate_above($name) $parent
  } else {
    set gate_above($name) $gate_above($parent)
  }
}
proc gate_of {driver} {
  if {$driver eq ""} {
    return ""
  }
  if {$::kind($driver) eq "gate"} {
    return $driver
  }
  return $::gate_above($driver)
}
proc root_of {gate} {
  while {$gate ne "" && $::gate_above($gate) ne ""} {
    set gate $::gate_above($gate)
  }
  return $gate
}
foreach name $tree_cells {
  set gate_below($name) 0
  set sink_units($name) {}
}
foreach name [lreverse $tree_cells] {
  set parent $tree_parent($name)
  if {$parent ne "" && ($kind($name) eq "gate" || $gate_below($name))} {
    set gate_below($parent) 1
  }
}

# Unit of each cell. Named cells first, then the clock trees.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$kind($name) ni {physical}} {
    set unit [unit_of_name $name]
    if {$unit ne ""} {
      set unit_of($name) $unit
    }
  }
}
foreach sink $sinks {
  lassign $sink name clock driver pin
  set register_clock($name) $clock
  set register_gate($name) [gate_of $driver]
  set register_pin($name) $pin
  if {[info exists unit_of($name)]} {
    for {set cell $driver} {$cell ne "" && $kind($cell) ne "gate"} {set cell $tree_parent($cell)} {
      dict incr sink_units($cell) $unit_of($name)
    }
  }
}

proc majority {counts} {
  set best ""
  set best_count 0
  foreach unit $::unit_order {
    if {[dict exists $counts $unit] && [dict get $counts $unit] > $best_count} {
      set best $unit
      set best_count [dict get $counts $unit]
    }
  }
  return $best
}

foreach name $tree_cells {
  if {$kind($name) eq "gate"} {
    if {![info exists unit_of($name)]} {
      stop "clock gate $name has no unit"
    }
    continue
  }
  set gate $gate_above($name)
  if {$gate ne ""} {
    set unit_of($name) $unit_of($gate)
  } elseif {$gate_below($name)} {
    set unit_of($name) "$domain($name) trunk"
    if {"$domain($name) trunk" ni $unit_order} {
      lappend unit_order "$domain($name) trunk"
    }
  } else {
    set unit [majority $sink_units($name)]
    if {$unit eq "" && $tree_parent($name) ne ""} {
      set unit $unit_of($tree_parent($name))
    }
    if {$unit eq ""} {
      stop "clock cell $name drives no clocked cell"
    }
    set unit_of($name) $unit
  }
}

# Flat-named logic takes the unit of the nearest labelled cells in its fan-out, by the majority of
# their input pins. A cell whose fan-out ends before any labelled cell stays unattributed.
set frontier [array names unit_of]
set depth 0
while {[llength $frontier] > 0} {
  incr depth
  set candidates {}
  foreach name $frontier {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set driver [[$other getInst] getName]
        if {![info exists unit_of($driver)] && $kind($driver) ni {pad macro physical}} {
          set candidate($driver) 1
        }
      }
    }
  }
  set labelled {}
  foreach name [array names candidate] {
    set votes {}
    foreach net [output_nets [$block findInst $name]] {
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [info exists unit_of($load)]} {
          dict incr votes $unit_of($load)
        }
      }
    }
    set unit [majority $votes]
    if {$unit ne ""} {
      lappend labelled $name $unit
    }
  }
  array unset candidate
  set frontier {}
  foreach {name unit} $labelled {
    set unit_of($name) $unit
    lappend frontier $name
  }
}
puts "fan-out labelling took $depth levels"

# Power of each cell, as internal, switching, leakage and total
set cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    stop "no database instance for [get_full_name $cell]"
  }
  set name [$inst getName]
  if {$kind($name) in {pad macro}} {
    continue
  }
  set power($name) [sta::instance_power $cell $scene]
  set sta_cell($name) $cell
  lappend cells $name
}

set groups [sta::design_power $scene]

# Clock-pin power of each clocked cell: its internal and switching power with every other pin held
# still at its duty
set held {}
foreach name $cells {
  if {$kind($name) ne "register"} {
    continue
  }
  if {![info exists register_pin($name)]} {
    stop "register $name is clocked from no clock pad"
  }
  foreach pin [get_pins -of_objects $sta_cell($name)] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq $register_pin($name) || [get_property $pin direction] ni {input output}} {
      continue
    }
    lassign [get_property $pin activity] rate duty origin
    lappend held [list $pin $duty]
    if {$pin_name in {Q Q_N}} {
      set data_rate($name) $rate
    }
  }
  set clock_rate($name) [lindex [get_property [get_pins -of_objects $sta_cell($name) -filter "lib_pin_name == $register_pin($name)"] activity] 0]
}
foreach entry $held {
  lassign $entry pin duty
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach name $cells {
  if {$kind($name) eq "register"} {
    set held_power [sta::instance_power $sta_cell($name) $scene]
    set clock_pin_power($name) [expr {[lindex $held_power 0] + [lindex $held_power 1]}]
  }
}

# Every standard cell must be classified
set physical_power 0.0
foreach name $cells {
  if {$kind($name) eq "physical"} {
    set physical_power [expr {$physical_power + [lindex $power($name) 3]}]
    continue
  }
  if {[info exists domain($name)]} {
    set class($name) clock
  } elseif {$kind($name) eq "register"} {
    set class($name) register
  } elseif {$kind($name) eq "gate"} {
    stop "clock gate $name is not on a clock tree"
  } else {
    set class($name) combinational
  }
  if {![info exists unit_of($name)]} {
    set unit_of($name) unattributed
  }
}

proc shown {name} {
  regsub {^u_core\.} [regsub {\.u_cell$} [string map {\\ {}} $name] ""] ""
}

proc mw {value} {
  return [format %.3f [expr {$value * 1000.0}]]
}

# By unit
foreach unit [concat $unit_order unattributed] {
  foreach group {clock register combinational cells} {
    set unit_power($unit,$group) 0.0
  }
}
foreach name [array names class] {
  set unit $unit_of($name)
  set value [lindex $power($name) 3]
  set unit_power($unit,$class($name)) [expr {$unit_power($unit,$class($name)) + $value}]
  set unit_power($unit,cells) [expr {$unit_power($unit,cells) + 1}]
}
set total 0.0
foreach group {clock register combinational} {
  set group_total($group) 0.0
}
puts "\nBY UNIT"
puts [format "%-22s %6s %10s %10s %10s %10s" unit cells "clock mW" "reg mW" "comb mW" "total mW"]
foreach unit [concat $unit_order unattributed] {
  set sum 0.0
  foreach group {clock register combinational} {
    set sum [expr {$sum + $unit_power($unit,$group)}]
    set group_total($group) [expr {$group_total($group) + $unit_power($unit,$group)}]
  }
  set total [expr {$total + $sum}]
  puts [format "%-22s %6d %10s %10s %10s %10s" $unit [expr {int($unit_power($unit,cells))}] \
    [mw $unit_power($unit,clock)] [mw $unit_power($unit,register)] [mw $unit_power($unit,combinational)] [mw $sum]]
}
puts [format "%-22s %6s %10s %10s %10s %10s" total "" [mw $group_total(clock)] [mw $group_total(register)] \
  [mw $group_total(combinational)] [mw $total]]
puts [format "physical cells (fill, decap, antenna, tap): %s mW" [mw $physical_power]]
set unattributed [expr {$unit_power(unattributed,clock) + $unit_power(unattributed,register) + $unit_power(unattributed,combinational)}]
puts [format "unattributed: %d cells, %s mW (%.2f%%)" [expr {int($unit_power(unattributed,cells))}] [mw $unattributed] \
  [expr {100.0 * $unattributed / $total}]]

# The split must agree with the tool's own groups
puts [format "tool groups: sequential %s, combinational %s, clock %s mW" [mw [lindex $groups 7]] \
  [mw [lindex $groups 11]] [mw [lindex $groups 15]]]
set tool_total [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
if {abs($tool_total - $total - $physical_power) > 0.001 * $tool_total} {
  stop "the cells sum to [mw [expr {$total + $physical_power}]] mW but the tool reports [mw $tool_total] mW"
}
if {$unattributed > 0.01 * $total} {
  stop "unattributed power above 1% of the total"
}

# By clock-tree level
foreach name $cells {
  if {$kind($name) ne "register"} {
    continue
  }
  set gate $register_gate($name)
  set pin_power $clock_pin_power($name)
  set register_clock_power($name) $pin_power
  set gate_flops($gate) [expr {[info exists gate_flops($gate)] ? $gate_flops($gate) + 1 : 1}]
  set gate_pins($gate) [expr {[info exists gate_pins($gate)] ? $gate_pins($gate) + $pin_power : $pin_power}]
}
foreach clock {core_clk rx_clk spi_sck} {
  set source_rate($clock) [lindex [get_property [get_pins $source_pin($clock)] activity] 0]
}
proc enabled {gate} {
  set cell $::sta_cell($gate)
  set in [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] activity] 0]
  set out [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] activity] 0]
  set source $::source_rate($::domain($gate))
  return [list [expr {$source > 0 ? $out / $source : 0.0}] [expr {$in > 0 ? $out / $in : 0.0}]]
}
proc add {var key value} {
  upvar $var table
  if {![info exists table($key)]} {
    set table($key) 0.0
  }
  set table($key) [expr {$table($key) + $value}]
}

foreach name $tree_cells {
  set value [lindex $power($name) 3]
  set clock $domain($name)
  set gate $gate_above($name)
  if {$kind($name) eq "gate"} {
    set root [root_of $name]
    if {$gate eq ""} {
      add level "$clock,root gates" $value
      add level "$clock,root gates,count" 1
    } else {
      add branch "$root,leaf gates" $value
      add branch "$root,leaf gates,count" 1
    }
    add below "$name,gate" $value
  } elseif {$gate eq ""} {
    if {$gate_below($name)} {
      add level "$clock,trunk buffers" $value
      add level "$clock,trunk buffers,count" 1
    } else {
      add level "$clock,ungated buffers" $value
      add level "$clock,ungated buffers,count" 1
    }
  } else {
    set root [root_of $gate]
    if {$gate eq $root} {
      add branch "$root,root buffers" $value
    } else {
      add branch "$root,leaf buffers" $value
    }
    add below "$gate,buffers" $value
  }
}
foreach name [array names register_gate] {
  if {![info exists register_clock_power($name)]} {
    continue
  }
  set gate $register_gate($name)
  set value $register_clock_power($name)
  if {$gate eq ""} {
    add level "$register_clock($name),ungated flops" $value
    add level "$register_clock($name),ungated flops,count" 1
  } else {
    add branch "[root_of $gate],flops" $value
    add branch "[root_of $gate],flops,count" 1
  }
}

puts "\nBY CLOCK-TREE LEVEL (flops: clock-pin power only)"
foreach clock {core_clk rx_clk spi_sck} {
  puts "$clock"
  foreach row {"trunk buffers" "root gates" "ungated buffers" "ungated flops"} {
    if {[info exists level($clock,$row)]} {
      puts [format "  %-50s %5d %10s" $row [expr {int($level($clock,$row,count))}] [mw $level($clock,$row)]]
    }
  }
  puts [format "  %-34s %7s %9s %9s %5s %9s %9s %5s %9s %9s" "root gate" "enabled" "gate mW" "buf mW" "leaf" \
    "gates mW" "buf mW" flops "pins mW" "total mW"]
  foreach name $tree_cells {
    if {$kind($name) ne "gate" || $domain($name) ne $clock || $gate_above($name) ne ""} {
      continue
    }
    set row {}
    foreach part {"root buffers" "leaf gates" "leaf buffers" flops "leaf gates,count" "flops,count"} {
      dict set row $part [expr {[info exists branch($name,$part)] ? $branch($name,$part) : 0.0}]
    }
    set sum [expr {$below($name,gate) + [dict get $row "root buffers"] + [dict get $row "leaf gates"] \
      + [dict get $row "leaf buffers"] + [dict get $row flops]}]
    puts [format "  %-34s %6.1f%% %9s %9s %5d %9s %9s %5d %9s %9s" [shown $name] \
      [expr {100.0 * [lindex [enabled $name] 0]}] [mw $below($name,gate)] [mw [dict get $row "root buffers"]] \
      [expr {int([dict get $row "leaf gates,count"])}] [mw [dict get $row "leaf gates"]] \
      [mw [dict get $row "leaf buffers"]] [expr {int([dict get $row "flops,count"])}] [mw [dict get $row flops]] [mw $sum]]
  }
}

# Every gate, with the share of its clock's cycles it passes
puts "\nGATES"
puts [format "%-70s %5s %8s %8s %9s %9s %5s %9s" gate level "cycles" "of input" "gate mW" "buf mW" flops "pins mW"]
foreach name $tree_cells {
  if {$kind($name) ne "gate"} {
    continue
  }
  set level_number 1
  for {set gate $gate_above($name)} {$gate ne ""} {set gate $gate_above($gate)} {
    incr level_number
  }
  lassign [enabled $name] of_clock of_input
  puts [format "%-70s %5d %7.1f%% %7.1f%% %9s %9s %5d %9s" [shown $name] $level_number [expr {100.0 * $of_clock}] \
    [expr {100.0 * $of_input}] [mw $below($name,gate)] \
    [mw [expr {[info exists below($name,buffers)] ? $below($name,buffers) : 0.0}]] \
    [expr {[info exists gate_flops($name)] ? $gate_flops($name) : 0}] \
    [mw [expr {[info exists gate_pins($name)] ? $gate_pins($name) : 0.0}]]]
}

# Registers by name, with how often their clock pin sees an edge and their output changes
foreach name [array names register_clock_power] {
  set group [regsub {\$.*$} [string map {\\ {} trial\[ trial( \]. ).} $name] ""]
  set group [string map {trial( trial\[ ). \].} [regsub -all {\[[0-9]+\]} $group {[]}]]
  set source $source_rate($register_clock($name))
  add register_group "$group,count" 1
  add register_group "$group,pins" $register_clock_power($name)
  add register_group "$group,data" [expr {[lindex $power($name) 0] + [lindex $power($name) 1] - $clock_pin_power($name)}]
  add register_group "$group,edges" [expr {$source > 0 ? $clock_rate($name) / $source : 0.0}]
  add register_group "$group,changes" [expr {$clock_rate($name) > 0 && [info exists data_rate($name)] \
    ? $data_rate($name) / ($clock_rate($name) / 2.0) : 0.0}]
}
set ranked {}
foreach key [array names register_group *,pins] {
  set group [string range $key 0 end-5]
  lappend ranked [list $group $register_group($key)]
}
puts "\nREGISTERS (40 highest clock-pin power)"
puts [format "%-70s %5s %8s %8s %9s %9s" register flops edges changes "pins mW" "data mW"]
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 39] {
  set group [lindex $entry 0]
  set count $register_group($group,count)
  puts [format "%-70s %5d %7.1f%% %7.1f%% %9s %9s" $group [expr {int($count)}] \
    [expr {100.0 * $register_group($group,edges) / $count}] [expr {100.0 * $register_group($group,changes) / $count}] \
    [mw $register_group($group,pins)] [mw $register_group($group,data)]]
}
puts "power units: PASS"
