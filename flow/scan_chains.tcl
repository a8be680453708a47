# Four scan chains stitched by location after global placement

set block [ord::get_db_block]
set ::scan_tie_masters {sg13g2_tiehi sg13g2_tielo}
set ::scan_clock_roots [dict create]
set ::scan_gate_depths [dict create]

# Core-side pin of the pad on a port
proc pad_pin {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin ne "NULL"} {
      return $core_pin
    }
  }
  utl::error FLW 911 "no pad pin $pin on port $port"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock net, through clock gates and buffers. An inverter
# would turn a flop into a falling-edge one, which the lockup rule below does
# not cover, so it stops the script.
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::scan_clock_roots $name]} {
    return [dict get $::scan_clock_roots $name]
  }
  set source [driver $net]
  if {$source eq ""} {
    utl::error FLW 912 "clock net $name has no driver"
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[$inst findITerm p2c] ne "NULL"} {
    set root [[[[$inst findITerm pad] getNet] get1stBTerm] getName]
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
  } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set root [clock_root [[$inst findITerm A] getNet]]
  } else {
    utl::error FLW 913 "clock net $name is driven by $master [$inst getName]"
  }
  dict set ::scan_clock_roots $name $root
  return $root
}

# Clock gates between a clock net and its port. In shift mode each gate level
# adds about 0.7 ns of latency at the slow corner, and the port registers must
# lie within 1.2 ns of their mean, so chain ends sit at most one level above
# the usual depth of their clock.
proc gate_depth {net} {
  set name [$net getName]
  if {[dict exists $::scan_gate_depths $name]} {
    return [dict get $::scan_gate_depths $name]
  }
  set inst [[driver $net] getInst]
  if {[$inst findITerm p2c] ne "NULL"} {
    set depth 0
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    set depth [expr {[gate_depth [[$inst findITerm CLK] getNet]] + 1}]
  } else {
    set depth [gate_depth [[$inst findITerm A] getNet]]
  }
  dict set ::scan_gate_depths $name $depth
  return $depth
}

proc tied {iterm} {
  set source [driver [$iterm getNet]]
  expr {$source ne "" && [[[$source getInst] getMaster] getName] in $::scan_tie_masters}
}

# A flop may end a chain when it has a reset and is no synchronizer's first
# stage, that is, its data comes neither from a tie (reset synchronizer) nor
# from a flop of another clock (data synchronizer). Cones too large to trace
# count as crossings.
proc may_end_chain {flop root} {
  if {[tied [$flop findITerm RESET_B]]} {
    return 0
  }
  set pending [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 500} {
      return 0
    }
    set source [driver $net]
    if {$source eq ""} {
      continue
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master getName] in $::scan_tie_masters} {
      return 0
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[clock_root [[$inst findITerm CLK] getNet]] ne $root} {
        return 0
      }
      continue
    }
    if {[$master isBlock] || [$inst findITerm p2c] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 1
}

# Serpentine over a set of flops in bands of rows, going north or south. The
# band height sqrt(2 A / n) makes a hop about as long across as along.
proc serpentine {flops direction} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_min) * double($y_max - $y_min))}]
  set band_height [expr {max(1.0, sqrt(2.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$direction eq "north"} {
      set band [expr {int(($y - $y_min) / $band_height)}]
    } else {
      set band [expr {int(($y_max - $y) / $band_height)}]
    }
    set across [expr {$band % 2 ? -($x - $x_min) : $x - $x_min}]
    lappend keyed [list $band $across $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Scan flops with their placed centres and clock roots
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y [clock_root [[$inst findITerm CLK] getNet]]]
}
set flop_count [llength $flops]

set depth_counts [dict create]
foreach flop $flops {
  lassign $flop inst x y root
  set depth [gate_depth [[$inst findITerm CLK] getNet]]
  dict set flop_depths [$inst getName] $depth
  dict incr depth_counts "$root $depth"
}
set usual_depths [dict create]
dict for {key count} $depth_counts {
  lassign $key root depth
  if {![dict exists $usual_depths $root] || $count > [dict get $depth_counts "$root [dict get $usual_depths $root]"]} {
    dict set usual_depths $root $depth
  }
}

# A synchronizer's first stage must feed its second stage and nothing else, so
# it is stitched right before that stage, whose scan input it then shares with
# the data input. The first stages leave the list here and come back with their
# partners after routing.
set partners [dict create]
set first_stages [dict create]
foreach flop $flops {
  lassign $flop inst x y root
  if {[may_end_chain $inst $root] || [tied [$inst findITerm RESET_B]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [llength [[[$inst findITerm Q] getNet] getITerms]] == 2} {
    dict set partners [[lindex $loads 0] getName] $flop
    dict set first_stages [$inst getName] 1
  }
}
set seconds {}
foreach flop $flops {
  if {![dict exists $first_stages [[lindex $flop 0] getName]]} {
    lappend seconds $flop
  }
}
set flops $seconds

# Strips of equal length from west to east, one per chain, where a flop with
# a first stage in front of it counts twice
set chain_count 4
set flops [lsort -integer -index 1 $flops]
set weights [lmap flop $flops {expr {[dict exists $partners [[lindex $flop 0] getName]] ? 2 : 1}}]
set chains {}
set start 0
set placed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {($flop_count * ($chain + 1) + $chain_count - 1) / $chain_count}]
  set end $start
  while {$end < [llength $flops] && ($chain == $chain_count - 1 || $placed + [lindex $weights $end] <= $target)} {
    incr placed [lindex $weights $end]
    incr end
  }
  set strip [lrange $flops $start [expr {$end - 1}]]
  set length [llength $strip]
  set start $end

  # North through the west half of the strip, back south through the east half
  set half [expr {($length + 1) / 2}]
  set route [concat [serpentine [lrange $strip 0 $half-1] north] [serpentine [lrange $strip $half end] south]]

  # The strip's main clock keeps the route order. Every other clock's flops
  # move as one block to the place of their median, so that the chain crosses
  # into and out of that clock once.
  set members [dict create]
  set position 0
  foreach flop $route {
    dict lappend members [lindex $flop 3] $position
    incr position
  }
  set main ""
  dict for {root positions} $members {
    if {$main eq "" || [llength $positions] > [llength [dict get $members $main]]} {
      set main $root
    }
  }
  set keyed {}
  set position 0
  foreach flop $route {
    set root [lindex $flop 3]
    if {$root eq $main} {
      lappend keyed [list $position $flop]
    } else {
      set positions [dict get $members $root]
      lappend keyed [list [lindex $positions [expr {([llength $positions] - 1) / 2}]] $flop]
    }
    incr position
  }
  set route [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  # A first flop too shallow in its clock's tree gives way to the nearest
  # flop of that clock at the usual depth
  set first_root [lindex $route 0 3]
  set usual [dict get $usual_depths $first_root]
  if {[dict get $flop_depths [[lindex $route 0 0] getName]] < $usual - 1} {
    set pad_box [[[pad_pin $block "scan_in\[$chain\]" p2c] getInst] getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [$pad_box yMax]
    set best ""
    set best_distance 0
    set index 0
    foreach flop $route {
      lassign $flop inst x y root
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$root eq $first_root && [dict get $flop_depths [$inst getName]] == $usual
          && ($best eq "" || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best ne ""} {
      set route [linsert [lreplace $route $best $best] 0 [lindex $route $best]]
    }
  }

  # The chain ends on the flop nearest its scan_out pad that may end a chain,
  # shares the last flop's clock and, where one can, is deep enough in its tree
  set pad_box [[[pad_pin $block "scan_out\[$chain\]" c2p] getInst] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [$pad_box yMax]
  set last_root [lindex $route end 3]
  set usual [dict get $usual_depths $last_root]
  set candidates {}
  set index 0
  foreach flop $route {
    lassign $flop inst x y root
    if {$root eq $last_root} {
      set off_depth [expr {[dict get $flop_depths [$inst getName]] < $usual - 1}]
      lappend candidates [list $off_depth [expr {abs($x - $pad_x) + abs($y - $pad_y)}] $index]
    }
    incr index
  }
  set best ""
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
    set index [lindex $candidate 2]
    if {[may_end_chain [lindex $route $index 0] $last_root]} {
      set best $index
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 914 "chain $chain has no flop that may end it"
  }
  lappend route [lindex $route $best]
  set route [lreplace $route $best $best]

  # First stages back in front of their second stages
  set expanded {}
  foreach flop $route {
    set name [[lindex $flop 0] getName]
    if {[dict exists $partners $name]} {
      lappend expanded [dict get $partners $name]
    }
    lappend expanded $flop
  }
  lappend chains $expanded
}

# Stitch. Where the chain moves to another clock, a lockup latch clocked by
# the launching flop's clock passes the bit while that clock is low, so that
# the capturing flop takes it at the same edge whatever the skew.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set dbu [$block getDbUnitsPerMicron]
set listing [open [file join $::env(RESULTS_DIR) scan_chains.tsv] w]
puts $listing "chain\tkind\tinstance\tclock"
set latch_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set route [lindex $chains $chain]
  set scan_in [pad_pin $block "scan_in\[$chain\]" p2c]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  set scan_net [$scan_in getNet]
  set previous ""
  set latches 0
  set wire 0
  foreach flop $route {
    lassign $flop inst x y root
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_root
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      if {$root ne $previous_root} {
        set name "scan_lockup_${chain}_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        set tie_net [odb::dbNet_create $block "${name}_high"]
        [$latch findITerm D] connect $scan_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $tie_net
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm Q] connect $latch_net
        lassign [$previous_inst getLocation] latch_x latch_y
        foreach cell [list $latch $tie] {
          $cell setLocation $latch_x $latch_y
          $cell setPlacementStatus PLACED
        }
        puts $listing "$chain\tlatch\t$name\t$previous_root"
        utl::info FLW 915 [format "chain %d crosses from %s to %s at %s (%.0f, %.0f um)" \
          $chain $previous_root $root [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set scan_net $latch_net
        incr latches
      }
    }
    [$inst findITerm SCD] connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
    if {$scan_net eq "NULL"} {
      set scan_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $scan_net
    }
    puts $listing "$chain\tflop\t[$inst getName]\t$root"
    set previous $flop
  }

  # The last flop replaces the tie on the scan_out pad
  set scan_out [pad_pin $block "scan_out\[$chain\]" c2p]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set old_driver [[lindex [$old_net getITerms] 0] getInst]
    if {[[$old_driver getMaster] getName] in $::scan_tie_masters} {
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $scan_net

  incr latch_total $latches
  utl::info FLW 916 [format "chain %d: %d flops, %d lockup latches, %.0f um between cells, from %s to %s" \
    $chain [llength $route] $latches [expr {double($wire) / $dbu}] \
    [[lindex $route 0 0] getName] [[lindex $route end 0] getName]]
}
close $listing

# The scan data tie from the flop swap has no loads left
set tie_net [$block findNet scan_data_low]
if {$tie_net ne "NULL"} {
  set loads [expr {[llength [$tie_net getITerms]] - 1}]
  if {$loads} {
    utl::error FLW 917 "$loads scan inputs are still tied low"
  }
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}

global_connect
utl::info FLW 918 "$flop_count scan flops in $chain_count chains, $latch_total lockup latches"
