# SPI resets in shift mode

# Read the netlists at the slow corner
foreach name {SHIFT_NETLISTS SHIFT_LIBS SHIFT_TEST_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "shift: ERROR $name is not set"
    exit 1
  }
}
set test_mode $::env(SHIFT_TEST_MODE)
foreach file [concat $::env(SHIFT_LIBS) $::env(SHIFT_NETLISTS)] {
  if {![file exists $file]} {
    puts "shift: ERROR $file is missing"
    exit 1
  }
}
foreach lib $::env(SHIFT_LIBS) { read_liberty $lib }
foreach netlist $::env(SHIFT_NETLISTS) { read_verilog $netlist }
set top iwana_dpp
if {[info exists ::env(SHIFT_TOP)] && $::env(SHIFT_TOP) ne ""} { set top $::env(SHIFT_TOP) }
link_design $top
puts "shift: read $::env(SHIFT_NETLISTS), test_mode held at $test_mode"

# Find the latch and the reset pins of the SPI registers
set latch_q [get_pins -quiet u_spi.u_block_latch/Q]
if {[llength $latch_q] != 1} {
  puts "shift: ERROR no pin u_spi.u_block_latch/Q"
  exit 1
}
set reset_pins {}
foreach pin [get_pins -quiet -hierarchical u_spi.*/RESET_B] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] eq "u_spi.u_block_latch"} continue
  lappend reset_pins $pin
}
if {[llength $reset_pins] == 0} {
  puts "shift: ERROR no SPI register with a reset pin"
  exit 1
}
puts "shift: [llength $reset_pins] SPI reset pins"

# Hold test_mode, rst_n and the latch's output at every pair of values, and
# require each reset pin to follow rst_n alone
set faults {}
foreach rst {0 1} {
  foreach latch {0 1} {
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $rst [get_ports rst_n]
    set_case_analysis $latch $latch_q
    set wrong 0
    set example ""
    foreach pin $reset_pins {
      set value [sta::pin_sim_logic_value $pin]
      if {$value ne $rst} {
        incr wrong
        if {$example eq ""} { set example "[get_full_name $pin] is $value" }
      }
    }
    puts "shift: rst_n $rst, latch $latch: [expr {[llength $reset_pins] - $wrong}] of [llength $reset_pins] resets follow rst_n"
    if {$wrong} { lappend faults "rst_n $rst, latch $latch: $wrong resets do not follow rst_n, such as $example" }
    unset_case_analysis $latch_q
    unset_case_analysis [get_ports rst_n]
    unset_case_analysis [get_ports test_mode]
  }
}

if {[llength $faults]} {
  puts "shift: FAIL the SPI resets depend on the blocking latch with test_mode at $test_mode"
  foreach fault $faults { puts "  $fault" }
  exit 1
}
puts "shift: PASS with test_mode at $test_mode every SPI reset equals rst_n, whatever the latch holds"
