# core_clk tree, rebuilt below the pad and below every clock gate
# The tree builder makes a binary tree on each gate's net, about one buffer
# for every two loads, and up to nine levels below a leaf gate (R12: 1,982
# buffers for 4,251 clock pins, 2.0 ns of spread at the slow corner). Its
# core_clk buffers are taken out here and every net gets a tree of eight loads
# a buffer. rx_clk and spi_sck keep the builder's tree, since the forwarded
# tx_clk branch and the tx hold margin depend on it.

# Split loads into count groups of nearly equal size, by halving along the longer side
proc clock_tree_split {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set left_count [expr {$count / 2}]
  set left_size [expr {int(round(double([llength $sorted]) * $left_count / $count))}]
  return [concat [clock_tree_split [lrange $sorted 0 [expr {$left_size - 1}]] $left_count] \
    [clock_tree_split [lrange $sorted $left_size end] [expr {$count - $left_count}]]]
}

proc clock_tree_load {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y]
}

# Buffers of the core_clk tree, found from the pad through buffers and gates
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tree_buffers {}
set core_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
set pending [list [[$block findInst pad_core_clk] findITerm p2c]]
while {[llength $pending]} {
  set driver [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      lappend pending [$inst findITerm GCLK]
    } elseif {[string match sg13g2_buf_* $master] && ![$inst isDoNotTouch]} {
      lappend tree_buffers $inst
      lappend pending [$inst findITerm X]
    }
  }
}

# Take the buffers out, moving each one's loads to its input net
foreach inst $tree_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "clock tree: [llength $tree_buffers] core_clk buffers of the tree builder removed"
estimate_parasitics -placement

# New tree on each net, from the loads upwards, leaf gates first. Leaves drive
# at most seven clock pins within 80 um through sg13g2_buf_2, and the levels
# above use sg13g2_buf_4; the slew repair further down upsizes the long ones. Seven and not eight leave one load for an antenna diode under
# the kit's fanout limit. A net's loads that reach their flops through fewer
# gates and buffers get a subtree of their own with buffers on top, so that
# every flop below a net is the same number of stages away.
set ::clock_tree_fanout 7
set ::clock_tree_leaf_span [expr {140 * $units}]
set ::clock_tree_added 0
set ::clock_tree_padding 0

proc clock_tree_span {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups of at most the fanout, halved again while wider than the span limit
proc clock_tree_groups {items count limit} {
  set groups {}
  foreach group [clock_tree_split $items $count] {
    if {[llength $group] > 1 && [clock_tree_span $group] > $limit} {
      set groups [concat $groups [clock_tree_groups $group 2 $limit]]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc clock_tree_insert {net_name items cell} {
  global clock_tree_added
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set iterm [lindex $item 0]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set location [list [expr {$sum_x / [llength $items] / $units}] [expr {$sum_y / [llength $items] / $units}]]
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
    -location $location -buffer_name clktree_$clock_tree_added -net_name clktree_net_$clock_tree_added]
  incr clock_tree_added
  return [clock_tree_load [[$block findInst [get_full_name $buffer]] findITerm A]]
}

# Levels of buffers over loads that sit on net_name, until at most the fanout
# remain (or one, when single is set); returns the remaining loads and levels.
# A gate drives its clock pins straight only when there are two at most, close together.
proc clock_tree_levels {net_name loads single} {
  global clock_tree_fanout clock_tree_leaf_span
  set level 0
  while {[llength $loads] > 1 || ($level == 0 && !$single)} {
    set span [clock_tree_span $loads]
    if {$level == 0 && !$single && [llength $loads] <= 2 && $span <= $clock_tree_leaf_span / 2} {
      break
    }
    if {$level > 0 && !$single && [llength $loads] <= $clock_tree_fanout} {
      break
    }
    set count [expr {max(1, ([llength $loads] + $clock_tree_fanout - 1) / $clock_tree_fanout)}]
    set cell [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set limit [expr {$level == 0 ? $clock_tree_leaf_span : 1e12}]
    set next {}
    foreach group [clock_tree_groups $loads $count $limit] {
      lappend next [clock_tree_insert $net_name $group $cell]
    }
    set loads $next
    incr level
  }
  return [list $loads $level]
}

# Builds the tree of one net and returns its stages (buffers and gates) down to the deepest flop
proc clock_tree_net {net} {
  global clock_tree_padding
  set net_name [$net getName]
  set classes [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set stages 0
    if {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
      set gated [[$iterm getInst] findITerm GCLK]
      if {[$gated getNet] ne "NULL"} {
        set stages [expr {1 + [clock_tree_net [$gated getNet]]}]
      }
    }
    dict lappend classes $stages [clock_tree_load $iterm]
  }
  if {[dict size $classes] == 0} {
    return 0
  }
  if {[dict size $classes] == 1} {
    set stages [lindex [dict keys $classes] 0]
    lassign [clock_tree_levels $net_name [dict get $classes $stages] 0] tops levels
    return [expr {$stages + $levels}]
  }
  set built {}
  set deepest 0
  dict for {stages loads} $classes {
    lassign [clock_tree_levels $net_name $loads 1] tops levels
    lappend built [list [lindex $tops 0] [expr {$stages + $levels}]]
    set deepest [expr {max($deepest, $stages + $levels)}]
  }
  foreach item $built {
    lassign $item top total
    for {set pad $total} {$pad < $deepest} {incr pad} {
      set top [clock_tree_insert $net_name [list $top] sg13g2_buf_4]
      incr clock_tree_padding
    }
  }
  return $deepest
}

set core_stages [clock_tree_net $core_net]

# The pad drives one sg13g2_buf_16 at the core edge, which drives another at
# the middle of the top buffers, so that no long wire hangs on the pad
set core_name [$core_net getName]
set tops {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tops [clock_tree_load $iterm]
  }
}
set middle [clock_tree_insert $core_name $tops sg13g2_buf_16]
lassign [[[$block findInst pad_core_clk] findITerm p2c] getAvgXY] found pad_x pad_y
set core [$block getCoreArea]
set edge_x [expr {min(max($pad_x, [$core xMin] + 20 * $units), [$core xMax] - 20 * $units)}]
set edge_y [expr {min(max($pad_y, [$core yMin] + 20 * $units), [$core yMax] - 20 * $units)}]
clock_tree_insert $core_name [list [list [lindex $middle 0] $edge_x $edge_y]] sg13g2_buf_16
incr core_stages 2
puts "clock tree: $::clock_tree_added buffers on core_clk, $::clock_tree_padding of them padding, $core_stages stages from the pad to the deepest flop"
