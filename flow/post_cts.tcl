# Port budgets count from the built tree, so the constraints are read again
# with propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $::env(GOMELO_ROOT)/flow/gomelo_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# core_clk tree, forwarded-clock outputs, then gated trees whose root drives more than 8 branches
source $::env(GOMELO_ROOT)/flow/clock_tree.tcl
estimate_parasitics -placement
source $::env(GOMELO_ROOT)/flow/tx_balance.tcl
source $::env(GOMELO_ROOT)/flow/clock_fanout.tcl
estimate_parasitics -placement

# Clock gates on long wires
# The kit's only gate cell, sg13g2_slgcp_1, is weak, and the tree builder puts
# the subtree's first buffer at its sinks, away from the gate (R10: the
# recv_bank4 leaf gate drove 133 fF at 0.84 ns of slew at slow, so that its
# registers were clocked 5.2 ns after the pad and two paths of them missed).
# A gate whose output is above 0.25 ns with placement parasitics gets an
# sg13g2_buf_8 beside it. On R10's tree database that took 5 gates from
# 0.30 to 0.48 ns to below 0.25 ns and clocked recv_bank4 0.48 ns earlier.
set gate_buffers 0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL" || [[$gated getNet] isDoNotTouch]
      || [get_property [get_pins [$inst getName]/GCLK] slew_max_rise] <= 0.25} {
    continue
  }
  set net [$gated getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [$gated getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clkgate_$gate_buffers -net_name clkgate_net_$gate_buffers
  incr gate_buffers
}
puts "clock gate buffers: $gate_buffers"
estimate_parasitics -placement

# Clock slew repair, run on the tree and again once detailed placement has
# moved its buffers (release 1.2 tree stage: three rx_clk loads ended at
# 165 ps at the typical corner after legalization). On wires the slow corner
# is only about 15% slower than the typical one, so the limit at the slow
# corner is 0.15 ns, against sign-off's 150 ps at the typical corner.
set ::clock_repeaters 0
proc clock_slew_repair {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  # Clock buffers on long wires
  # A tree of sg13g2_buf_4 leaves a few nets that a small buffer cannot drive:
  # the rx_clk port registers of the west and east edges on one net, the branch
  # to the tx_clk pad and the leaves of error_bank0 (R08: up to 223 ps at the
  # clock pins at the typical corner, against sign-off's 150). A tree buffer
  # with a load pin above 0.15 ns of slew at the slow corner becomes
  # sg13g2_buf_8. The slew is taken at the loads, since on a long wire the
  # driver's own output slew stays low.
  # An upsized buffer loads the one above it more, so the pass repeats until nothing changes.
  set upsized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clk* [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4}} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
      }
      if {$worst > 0.15} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_8
        incr changed
      }
    }
    incr upsized $changed
    estimate_parasitics -placement
    if {$changed == 0} {
      break
    }
  }
  puts "clock buffers upsized: $upsized"
  estimate_parasitics -placement

  # Loads still above 0.15 ns behind an sg13g2_buf_8 lie far from it (R09: three
  # rx_clk gates 530 um away, 182 ps at typical), so the wire gets a repeater
  # halfway. Nets that feed anything but clock pins, such as the tx_clk branch
  # that tx_balance.tcl has matched to the tx data, are left alone.
  set repeaters 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    set clock_pins_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set clock_pins_only 0
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend pins $pin
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {!$clock_pins_only || $worst <= 0.15} {
      continue
    }
    lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
    set count [llength $pins]
    set location [list [expr {($sum_x / $count + $driver_x) / 2.0 / $units}] [expr {($sum_y / $count + $driver_y) / 2.0 / $units}]]
    puts [format "clock net %s: %d loads at %.3f ns, repeater at (%.0f, %.0f)" [$net getName] $count $worst {*}$location]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name clkrep_$::clock_repeaters -net_name clkrep_net_$::clock_repeaters
    incr repeaters
    incr ::clock_repeaters
  }
  puts "clock repeaters: $repeaters"
  estimate_parasitics -placement
}

clock_slew_repair

repair_timing_helper

detailed_placement
estimate_parasitics -placement
clock_slew_repair
detailed_placement
check_placement -verbose
global_connect
