# Iwana-DPP2 speed grade functional mode, core clock at 133.3 MHz

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name adc0_clk -period 10.0 [get_ports adc0_clk]
create_clock -name adc1_clk -period 10.0 [get_ports adc1_clk]
create_clock -name adc2_clk -period 10.0 [get_ports adc2_clk]
create_clock -name adc3_clk -period 10.0 [get_ports adc3_clk]
create_clock -name ro_clk -period 20.0 [get_ports ro_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {adc0_clk adc1_clk adc2_clk adc3_clk}]
set_clock_uncertainty -setup 0.60 [get_clocks ro_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SPI blocking latch
# Its gate is spi_cs_n, so it gets a clock of its own on that pin. The latch changes the SPI resets
# only while spi_cs_n is high or rst_n is low, and SCLK is idle then (tCSS and tCSH).
create_clock -name spi_block -period 100.0 [get_pins u_spi.u_block_latch/GATE]
set_clock_uncertainty -setup 3.0 [get_clocks spi_block]
set_clock_uncertainty -hold 0.05 [get_clocks spi_block]

# Test controls
# Hold both low in functional mode: every clock mux then passes its own clock, and every reset
# synchronizer its own output.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ADC buses, against the forwarded clock at its pin
set_input_delay -clock adc0_clk -max 5.5 [get_ports {adc0_d[*]}]
set_input_delay -clock adc0_clk -min 3.5 [get_ports {adc0_d[*]}]
set_input_delay -clock adc1_clk -max 5.5 [get_ports {adc1_d[*]}]
set_input_delay -clock adc1_clk -min 3.5 [get_ports {adc1_d[*]}]
set_input_delay -clock adc2_clk -max 5.5 [get_ports {adc2_d[*]}]
set_input_delay -clock adc2_clk -min 3.5 [get_ports {adc2_d[*]}]
set_input_delay -clock adc3_clk -max 5.5 [get_ports {adc3_d[*]}]
set_input_delay -clock adc3_clk -min 3.5 [get_ports {adc3_d[*]}]

# Readout port, against ro_clk at its pin
set_output_delay -clock ro_clk -max 8.0 [get_ports {ro_data[*] ro_valid}]
set_output_delay -clock ro_clk -min 0.0 [get_ports {ro_data[*] ro_valid}]
set_input_delay -clock ro_clk -max 9.0 [get_ports ro_ready]
set_input_delay -clock ro_clk -min 2.0 [get_ports ro_ready]

# SPI target, mode 0, against SCLK at its pin
# The host changes spi_mosi and spi_cs_n after the falling edge and samples spi_miso on the rising edge.
set_input_delay -clock spi_sclk -clock_fall -max 15.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Trigger output, against core_clk at its pin
set_output_delay -clock core_clk -max 1.0 [get_ports trig_out]
set_output_delay -clock core_clk -min 0.0 [get_ports trig_out]

# Asynchronous inputs
# rst_n is asserted at any time and released through a reset synchronizer in each domain (the SPI logic
# waits for spi_cs_n instead); ts_sync and trig_in each enter a two-stage synchronizer. None has a clock
# to be timed against, so each path from the pin is bounded to less than one core period instead.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n ts_sync trig_in}]
# These pins have no clock, so a hold check against one would be meaningless.
set_false_path -hold -from [get_ports {rst_n ts_sync trig_in}]

# Clock domain crossings
# Every functional clock is asynchronous to the others. Gray pointers, request toggles and the soft
# resets cross through two-stage synchronizers, and FIFO words and SPI data are held stable while
# their qualifier crosses. Each crossing is bounded to less than the shortest period on either side,
# so that Gray-coded bits reach the synchronizer within one cycle of each other. At 7.5 ns the bound
# is 7.0 ns, because the readout FIFO's write pointer can step on two consecutive core edges.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc0_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks adc0_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc1_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks adc1_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc2_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks adc2_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc3_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks adc3_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ro_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ro_clk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_block] -to [get_clocks spi_sclk]
# The two sides of a crossing have no fixed phase, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {adc0_clk adc1_clk adc2_clk adc3_clk ro_clk spi_sclk}]
set_false_path -hold -from [get_clocks {adc0_clk adc1_clk adc2_clk adc3_clk ro_clk spi_sclk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_block] -to [get_clocks spi_sclk]
