# Antenna diodes at the SRAM boundaries. The SRAMs' LEF carries no antenna
# figures, so the router's antenna check cannot see a long wire that ends on an
# SRAM input, or a gate that an SRAM output drives through a long wire. Every
# such pin gets a diode beside it before global routing.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set units [$block getDbUnitsPerMicron]
set ::macro_antenna_count 0
set ::macro_antenna_targets [dict create]

proc add_pin_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master macro_antenna_$::macro_antenna_count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  dict set ::macro_antenna_targets [$diode getName] [list $x $y]
  incr ::macro_antenna_count
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Inputs: beside the pin, just outside the macro edge that holds it
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 4 * $units}]
      } else {
        set y [expr {[$box yMax] + 1 * $units}]
      }
      add_pin_diode $block $diode_master $net $x $y
      continue
    }

    # Outputs: beside every gate input that the pin drives
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        lassign [$sink getAvgXY] found x y
        add_pin_diode $block $diode_master $net $x $y
      }
    }
  }
}
puts "macro antennas: $::macro_antenna_count diodes"

detailed_placement

# A diode that the legalizer moved far from its pin protects little and
# lengthens the net (R06: 140 um, and 130 fF on an SRAM output), so it goes
set removed 0
dict for {name target} $::macro_antenna_targets {
  set diode [$block findInst $name]
  lassign [$diode getLocation] x y
  lassign $target target_x target_y
  if {abs($x - $target_x) + abs($y - $target_y) > 30 * $units} {
    [$diode findITerm A] disconnect
    odb::dbInst_destroy $diode
    incr removed
  }
}
puts "macro antennas: $removed diodes more than 30 um from their pin removed"

check_placement -verbose
global_connect
