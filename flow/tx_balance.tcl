# Transmit outputs against the forwarded clock. tx_clk leaves through three
# tree buffers and the data through the full rx_clk tree and a flop, so at the
# fast corner the data reaches its pad only 0.1 ns before the clock edge it
# must hold against (R05 sign-off, output_hold/func/fast). The repair cannot
# judge this, because with two corners loaded the forwarded clock's latency
# mixes them, so each output gets one delay cell in front of its pad by hand.
# At the slow corner the outputs keep about 2.7 ns of their 3.4 ns setup slack.

set tx_delay_cell sg13g2_dlygate4sd3_1
set tx_pads {pad_tx_data_0 pad_tx_data_1 pad_tx_data_2 pad_tx_data_3 pad_tx_data_4
  pad_tx_data_5 pad_tx_data_6 pad_tx_data_7 pad_tx_sof pad_tx_valid pad_tx_fail}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach pad $tx_pads {
  set iterm [[$block findInst $pad] findITerm c2p]
  lassign [$iterm getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + 20 * $units), [$core xMax] - 20 * $units)}]
  set y [expr {min(max($y, [$core yMin] + 20 * $units), [$core yMax] - 20 * $units)}]
  set delay_cell [insert_buffer -buffer_cell $tx_delay_cell -net [get_nets -of_objects [get_pins $pad/c2p]] \
    -load_pins [get_pins $pad/c2p] -location [list [expr {$x / $units}] [expr {$y / $units}]] \
    -buffer_name tx_hold_$pad]

  # The setup repair removes buffers it finds unneeded, these among them (R06)
  set_dont_touch $delay_cell
}
puts "tx balance: [llength $tx_pads] delay cells"
