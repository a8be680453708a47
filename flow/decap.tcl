# Decap ahead of the router, placed where the static drop is worst. The cells
# have only Metal1 rails, so global routing is unaffected, and the later fill
# takes what space is left.

# Capacitance of each cell, from the oxide thickness of the kit's low-voltage
# devices (2.24 nm) and the gate area of its two transistors, at 80% of the
# oxide figure: 1.42 um2 for decap_4 and 2.84 um2 for decap_8
set decap_cells {sg13g2_decap_8 36e-15 sg13g2_decap_4 18e-15}

# About the switched capacitance of one core cycle at full load (40 mW at 1.2 V
# and 133 MHz is 210 pF)
set decap_target 200e-12

analyze_power_grid -net VDD -corner slow -source_type STRAPS
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect

set decap_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    incr decap_count
  }
}
puts "decap: $decap_count cells"
