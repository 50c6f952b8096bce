# dpp_shaper constraints, core clock at 133.3 MHz

source /opt/signoff/sdc.tcl

# Mode: func, or shift with the scan clock on the core_clk pin
set shaper_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set shaper_mode $::env(SIGNOFF_MODE)
}

# Clock
if {$shaper_mode eq "shift"} {
    create_clock -name scan_clk -period 50.0 [get_ports core_clk]
    set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
    set shaper_clock scan_clk
    set shaper_test 1
} else {
    create_clock -name core_clk -period 7.5 [get_ports core_clk]
    set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
    set shaper_clock core_clk
    set shaper_test 0
}

# Test controls
# Hold both at the mode's value: low for functional timing, high while the chain shifts.
set_case_analysis $shaper_test [get_ports test_mode]
set_case_analysis $shaper_test [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the top level
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets, against the mean clock arrival at the registers
# The top level gets 5.0 ns of each core cycle on either side of the boundary registers, and the
# shaper keeps the rest for its input and output buffering. rst_n comes released on core_clk.
set shaper_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk test_mode scan_en}} {
        lappend shaper_inputs $port
    }
}
set outside [at_mean_arrival $shaper_clock]
set_input_delay {*}$outside -max 5.0 $shaper_inputs
set_input_delay {*}$outside -min 0.1 $shaper_inputs
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
