# Port budgets of the functional and MBIST modes. The board times each port
# against its clock at the chip's pins, so the budgets count from the clock
# port's edge and the clock tree's insertion delay is repaired as hold.

source /opt/signoff/sdc.tcl

# Receive link from the demodulator FPGA
set rx_inputs [get_ports {rx_valid rx_sof rx_data[*] rx_rel[*]}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 0.0 $rx_inputs

# Transmit link to the frame processor, timed to the forwarded clock at its
# own output port
set tx_board [at_mean_arrival tx_clk]
set tx_outputs [get_ports {tx_valid tx_sof tx_data[*] tx_fail}]
set_output_delay {*}$tx_board -max 4.0 $tx_outputs
set_output_delay {*}$tx_board -min 0.0 $tx_outputs

# SPI, mode 0: MOSI is sampled and MISO launched on rising SCK. The master
# changes MOSI after falling SCK, so its budget counts from the falling edge and
# leaves 5 ns before the sampling edge at 20 MHz.
set_input_delay -clock spi_clk -clock_fall -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# spi_csn releases the frame reset at least 20 ns before the first rising SCK,
# which is 30 ns after the rising edge one period earlier.
set_input_delay -clock spi_clk -max 30.0 [get_ports spi_csn]
set_input_delay -clock spi_clk -min 0.0 [get_ports spi_csn]

# rst_n is asynchronous and released through the reset synchronizers, so only
# its wire delay is bounded and hold is not checked.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
