# OpenROAD steps of scripts/power_ratios.sh, chosen by POWER_STEP (netlist or power)

# The targets are ratios, so the typical corner serves, as in sign-off's own power check
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)

# The clock tree is built in every database that comes here. An estimate also leaves out the nets
# of ideal clocks.
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Netlist, and parasitics where no SPEF is given
if {$::env(POWER_STEP) eq "netlist"} {
  write_verilog $::env(POWER_NETLIST)
  if {$::env(POWER_SPEF_OUT) eq ""} {
    exit
  }

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  if {$routed} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $::env(POWER_SPEF_OUT)
    puts "POWER PARASITICS extracted"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(POWER_SPEF_OUT)
    puts "POWER PARASITICS estimated"
  }
  exit
}

# Power of one run
read_spef $::env(POWER_SPEF)
read_vcd -scope power_tb/bench/dut $::env(POWER_VCD)
report_power -digits 4

# Nets whose driver has no parasitics, as the check on the SPEF
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitic_report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $parasitic_report -> unannotated_drivers]} {
  error "no parasitic annotation report"
}

# Only two kinds of driver may lack parasitics, because neither has a wire to extract. An unconnected
# output (a dummy load of the clock tree) drives nothing, and Liberty gives its internal power at no
# load. A pad's bond net joins the port, the bond pad and the pad cell by abutment, so its only load
# is pin capacitance and the board's set_load. Any other driver, and every partly annotated one, is a
# fault of the SPEF.
set block [ord::get_db_block]
set unannotated {}
set partial 0
foreach line [split $parasitic_report \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set partial 1
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set kind [expr {$partial ? "partial" : "other"}]
  set split [string last / $name]
  if {$split < 0} {
    set terminal [$block findBTerm $name]
  } else {
    set instance [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set terminal [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm [string range $name [expr {$split + 1}] end]]}]
  }
  if {!$partial && $terminal ne "NULL"} {
    set net [$terminal getNet]
    if {$net eq "NULL"} {
      set kind unconnected
    } elseif {[$net getWire] eq "NULL" && [llength [$net getBTerms]] > 0} {
      set kind pad
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isPad] && [$master getType] ne "COVER"} {
          set kind other
        }
      }
    }
  }
  lappend unannotated $kind $name
}

# Each group comes as internal, switching, leakage and total
set groups [sta::design_power [sta::cmd_scene]]
set result [open $::env(POWER_RESULT) w]
foreach {name index} {sequential 7 combinational 11 clock 15 macro 19 pad 23} {
  puts $result "${name}_mw [expr {[lindex $groups $index] * 1000.0}]"
}

# Annotation of the leaf pins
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
puts $result "nets [llength [get_nets *]]"
puts $result "unannotated_drivers $unannotated_drivers"
foreach {kind name} $unannotated {
  puts $result "without_parasitics $kind $name"
}
puts $result "pins $pins"
puts $result "annotated_pins $annotated"

# SRAM enables, as toggle rate (per second) and duty
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set enable [get_pins -of_objects $macro -filter "name == A_MEN"]
  lassign [get_property $enable activity] rate duty origin
  puts $result "sram [get_full_name $macro] $rate $duty $origin"
}
close $result
