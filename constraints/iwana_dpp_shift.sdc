# Iwana-DPP scan shift mode

# Clock
# The scan clock enters on the core_clk pin, and the clock muxes put every domain on it.
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# SPI blocking latch
# Its gate is spi_cs_n, so it gets a clock of its own on that pin.
create_clock -name spi_block -period 100.0 [get_pins u_spi.u_block_latch/GATE]
set_clock_uncertainty -setup 3.0 [get_clocks spi_block]
set_clock_uncertainty -hold 0.05 [get_clocks spi_block]

# Test controls
# Hold both high while shifting: every clock mux then takes scan_clk, every reset comes from the
# rst_n pin, and every scan flop reads its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SPI resets
# Every SPI reset is the rst_n pin in this mode, and the blocking latch cannot change one: with
# test_mode, rst_n and the latch's output held at each pair of values, every reset equals rst_n
# (make check-shift-resets). Synthesis shares one gate between the two modes' reset terms, so
# the timer still sees a path from the latch, and hold repair padded it with delay cells against
# the functional bound from rst_n. Holding the latch's output leaves the resets timed from rst_n.
set_case_analysis 1 [get_pins u_spi.u_block_latch/Q]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs, against scan_clk at its pin
# Scan inputs share the ADC data pins, and rst_n reaches every register's reset directly in this mode.
set tester_inputs [get_ports {adc0_d[*] adc1_d[*] adc2_d[*] adc3_d[*] ro_ready rst_n ts_sync trig_in spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -max 20.0 $tester_inputs
set_input_delay -clock scan_clk -min 5.0 $tester_inputs

# Tester strobes, against scan_clk at its pin
# Scan outputs share the readout data pins.
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]
