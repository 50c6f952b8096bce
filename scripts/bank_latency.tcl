# Bank read latency

proc say {text} { puts "latency: $text" }

proc give_up {text} {
  say "ERROR $text"
  say "FAIL (the check could not run)"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  give_up "$name is not set"
}

set top [setting LATENCY_TOP iwana_dpp]
set netlists [setting LATENCY_NETLISTS]
set libs [setting LATENCY_LIBS]
set sdcs [setting LATENCY_SDC]
set spef [setting LATENCY_SPEF none]
set clocks [setting LATENCY_CLOCKS propagated]

# Registers of each stage; BANK stands for a bank's instance name
set address_pattern [setting LATENCY_ADDRESS u_sched.rd_addr_q*]
set bank_pattern [setting LATENCY_BANKS u_bank*]
set bank_address_pattern [setting LATENCY_BANK_ADDRESS BANK.addr_q*]
set sram_pattern [setting LATENCY_SRAM BANK.u_sram.u_macro]
set sram_address_pins [setting LATENCY_SRAM_ADDRESS A_ADDR*]
set sram_data_pins [setting LATENCY_SRAM_DATA A_DOUT*]
set read_data_pattern [setting LATENCY_READ_DATA BANK.rd_data*]
set transport_pattern [setting LATENCY_TRANSPORT g_lane*.u_lane.transport_q*]
set operand_pattern [setting LATENCY_OPERAND g_lane*.u_lane.operand_q*]
set flop_data_pin [setting LATENCY_FLOP_DATA D]
set flop_output_pin [setting LATENCY_FLOP_OUTPUT Q]
set stages 5

# Lanes to trace one by one, LANE standing for the number in their patterns
set lanes [setting LATENCY_LANES none]
set lane_transport_pattern [setting LATENCY_LANE_TRANSPORT {g_lane[LANE].u_lane.transport_q*}]
set lane_operand_pattern [setting LATENCY_LANE_OPERAND {g_lane[LANE].u_lane.operand_q*}]

foreach file [concat $netlists $libs $sdcs] {
  if {![file exists $file]} { give_up "$file is missing" }
}
if {$spef ne "none" && ![file exists $spef]} { give_up "$spef is missing" }

# Read the design at the slow corner
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { give_up "read_liberty $lib: $message" }
}
foreach netlist $netlists {
  say "reading $netlist"
  if {[catch {read_verilog $netlist} message]} { give_up "read_verilog $netlist: $message" }
}
if {[catch {link_design $top} message] || $message == 0} { give_up "link_design $top failed: $message" }
if {$spef ne "none"} {
  say "reading $spef"
  if {[catch {read_spef $spef} message]} { give_up "read_spef $spef: $message" }
} else {
  say "note: no parasitics were read, so wires have no delay"
}
foreach sdc $sdcs {
  say "reading $sdc"
  if {[catch {read_sdc $sdc} message]} { give_up "read_sdc $sdc: $message" }
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  say "note: clocks are ideal"
}

proc cells_like {pattern} {
  return [get_cells -quiet $pattern]
}

proc names {objects} {
  return [lsort [lmap object $objects { get_full_name $object }]]
}

proc pins_named {cells port} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[string match $port [get_property $pin lib_pin_name]]} { lappend found $pin }
    }
  }
  return $found
}

# A register, latch, clock gate or macro ends a stretch of logic
set stop_cells [dict create]
proc is_stop {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::stop_cells $master]} {
    set stop 0
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} { set stop 1 }
    }
    dict set ::stop_cells $master $stop
  }
  return [dict get $::stop_cells $master]
}

# Input pins of registers and macros that a set of output pins reaches through logic alone
proc logic_ends {from_pins} {
  set seen [dict create]
  set ends [dict create]
  set frontier $from_pins
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "input"} continue
        set cell [get_cells -of_objects $load]
        if {[is_stop $cell]} {
          dict set ends [get_full_name $load] $load
        } else {
          foreach out [get_pins -quiet -of_objects $cell] {
            if {[get_property $out direction] eq "output"} { lappend next $out }
          }
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# Data inputs of the next stage that a stage reaches through logic alone
proc reached {from_pins next_cells next_port} {
  set ends [logic_ends $from_pins]
  set found {}
  foreach pin [pins_named $next_cells $next_port] {
    if {[dict exists $ends [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}

proc owners {pins} {
  set found [dict create]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    dict set found [get_full_name $cell] $cell
  }
  return [dict values $found]
}

# Worst setup path from a stage's registers into the next stage's data pins
proc worst_hop {from_cells to_pins} {
  set ends [find_timing_paths -from $from_cells -to $to_pins -path_delay max -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  return [lindex $ends 0]
}

set address [cells_like $address_pattern]
if {![llength $address]} { give_up "no lane address register matches $address_pattern" }
set srams [cells_like [string map [list BANK $bank_pattern] $sram_pattern]]
if {![llength $srams]} { give_up "no bank SRAM matches [string map [list BANK $bank_pattern] $sram_pattern]" }
set banks [lmap name [names $srams] { lindex [split $name .] 0 }]
say "[llength $address] lane address bits, [llength $banks] banks: [join $banks {, }]"

# Without lanes, one pass over every lane front's registers at once
if {$lanes eq "none"} {
  set passes [list [list "" $transport_pattern $operand_pattern]]
} else {
  set passes {}
  foreach lane $lanes {
    set fill [list LANE $lane]
    lappend passes [list "lane $lane " [string map $fill $lane_transport_pattern] [string map $fill $lane_operand_pattern]]
  }
}
foreach pass $passes {
  lassign $pass label pattern_transport pattern_operand
  if {![llength [cells_like $pattern_transport]]} { give_up "no transport register matches $pattern_transport" }
  if {![llength [cells_like $pattern_operand]]} { give_up "no operand register matches $pattern_operand" }
}

set stage_names {"lane address" "bank address" "SRAM" "read data" "transport" "operand"}
set failed 0
set failed_names {}
set worst_slack 1e30
set widths [dict create]
foreach pass $passes {
  lassign $pass label pattern_transport pattern_operand
  set transport [cells_like $pattern_transport]
  set operand [cells_like $pattern_operand]
  foreach bank $banks {
    set fill [list BANK $bank]
    set bank_address [cells_like [string map $fill $bank_address_pattern]]
    set sram [cells_like [string map $fill $sram_pattern]]
    set read_data [cells_like [string map $fill $read_data_pattern]]

    # Each stage's cells and the pins it reads and drives
    set stage_cells [list $address $bank_address $sram $read_data $transport $operand]
    set in_ports [list "" $flop_data_pin $sram_address_pins $flop_data_pin $flop_data_pin $flop_data_pin]
    set out_ports [list $flop_output_pin $flop_output_pin $sram_data_pins $flop_output_pin $flop_output_pin ""]

    set traced [list $address]
    set faults {}
    set lines {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set from [lindex $traced end]
      set from_pins [pins_named $from [lindex $out_ports [expr {$stage - 1}]]]
      set candidates [lindex $stage_cells $stage]
      set pins [reached $from_pins $candidates [lindex $in_ports $stage]]
      if {![llength $pins]} {
        lappend faults "nothing of stage $stage ([lindex $stage_names $stage]) follows stage [expr {$stage - 1}] directly"
        break
      }
      set next [owners $pins]
      # No register of an earlier stage may reach any register of this one past the stage before it
      for {set earlier 0} {$earlier < $stage - 1} {incr earlier} {
        set early_pins [pins_named [lindex $traced $earlier] [lindex $out_ports $earlier]]
        set skipped [reached $early_pins $candidates [lindex $in_ports $stage]]
        if {[llength $skipped]} {
          lappend faults "stage $earlier ([lindex $stage_names $earlier]) reaches [get_full_name [lindex $skipped 0]] of stage $stage ([lindex $stage_names $stage]) directly, skipping a register"
        }
      }
      dict lappend widths $stage [llength $pins]
      lappend traced $next

      set end [worst_hop $from $pins]
      if {$end eq ""} {
        lappend faults "no timed path from stage [expr {$stage - 1}] to stage $stage"
        continue
      }
      set slack [get_property $end slack]
      set arrival [expr {[$end data_arrival_time] * 1e9}]
      set clock_at [expr {[$end target_clk_delay] * 1e9}]
      if {$slack < $worst_slack} { set worst_slack $slack }
      if {$slack < 0} { lappend faults [format "stage %d setup slack %.3f ns" $stage $slack] }
      lappend lines [format "  %d %-12s %4d bits  slack %7.3f ns  data at %6.3f ns  clock at %s  %s" \
        $stage [lindex $stage_names $stage] [llength $pins] $slack $arrival \
        [format "%.3f ns" $clock_at] [get_full_name [get_property $end endpoint]]]
    }

    set count [expr {[llength $traced] - 1}]
    if {[llength $faults]} {
      incr failed
      lappend failed_names "$label$bank"
      say "$label$bank: FAIL $count register stages traced"
    } else {
      say "$label$bank: $count register stages from the lane address register to the operand register"
    }
    foreach line $lines { say $line }
    foreach fault $faults { say "  FAIL $fault" }
  }
}

# Every bank must reach each stage with as many bits as the others
set uneven 0
dict for {stage counts} $widths {
  if {[llength [lsort -unique $counts]] > 1} {
    incr uneven
    say "FAIL stage $stage ([lindex $stage_names $stage]) is reached with [join $counts {, }] bits by the banks in turn"
  }
}

if {$lanes eq "none"} {
  if {$failed || $uneven} {
    say "FAIL $failed of [llength $banks] banks, $uneven stages reached unevenly"
    exit 1
  }
  say [format "PASS every bank reads in %d stages, worst setup slack %.3f ns" $stages $worst_slack]
  exit 0
}
set lane_list [join $lanes {, }]
if {$failed || $uneven} {
  set named [expr {$failed ? " ([join $failed_names {, }])" : ""}]
  say "FAIL $failed of [expr {[llength $banks] * [llength $lanes]}] banks of lanes $lane_list$named, $uneven stages reached unevenly"
  exit 1
}
say [format "PASS every bank reads in %d stages in lanes %s, worst setup slack %.3f ns" $stages $lane_list $worst_slack]
exit 0
