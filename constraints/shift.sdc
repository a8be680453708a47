# Scan shift mode

# The tester drives core_clk, rx_clk and spi_sck from three channels with one
# 25 MHz waveform. Each pin is a clock of its own, so that the port registers of
# each domain are judged against their own tree.
create_clock -name shift_core_clk -period 40.0 [get_ports core_clk]
create_clock -name shift_rx_clk -period 40.0 [get_ports rx_clk]
create_clock -name shift_spi_clk -period 40.0 [get_ports spi_sck]
create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]
set_clock_uncertainty -setup 1.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] board.sdc]

# Shift: clock gates transparent, resets straight from rst_n
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Tester timing, half a shift period each way from the clock pins, on the
# chains and on every other data port
set_input_delay -clock shift_core_clk -max 20.0 [get_ports scan_in[*]]
set_input_delay -clock shift_core_clk -min 0.0 [get_ports scan_in[*]]
set_output_delay -clock shift_core_clk -max 20.0 [get_ports scan_out[*]]
set_output_delay -clock shift_core_clk -min 0.0 [get_ports scan_out[*]]
set rx_inputs [get_ports {rx_valid rx_sof rx_data[*] rx_rel[*]}]
set_input_delay -clock shift_rx_clk -max 20.0 $rx_inputs
set_input_delay -clock shift_rx_clk -min 0.0 $rx_inputs
set_input_delay -clock shift_spi_clk -max 20.0 [get_ports {spi_mosi spi_csn}]
set_input_delay -clock shift_spi_clk -min 0.0 [get_ports {spi_mosi spi_csn}]
set_output_delay -clock shift_spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock shift_spi_clk -min 0.0 [get_ports spi_miso]

# The transmit port is strobed against the forwarded clock
set tx_board [at_mean_arrival tx_clk]
set tx_outputs [get_ports {tx_valid tx_sof tx_data[*] tx_fail}]
set_output_delay {*}$tx_board -max 20.0 $tx_outputs
set_output_delay {*}$tx_board -min 0.0 $tx_outputs

# rst_n is held inactive during shift and reaches the flops through the test
# bypass, so only its wire delay is bounded and hold is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
