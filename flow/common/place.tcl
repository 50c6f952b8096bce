# Global placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/checks.tcl
set start [stage_timer]

load_stage 3_grid
set unmatched [read_sdc_checked $sdc_file]
source $platform_dir/setRC.tcl
flow_hook parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# Regions that the level holds some of its cells in
if {[llength [info procs level_place_regions]]} { level_place_regions }

# Let the ports settle with the cells first, where the level owns its pins
if {$float_pins} {
  global_placement -skip_io -density $place_density
  place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 10
}

global_placement -timing_driven -routability_driven -density $place_density

# Buffer for slew, load and fanout, scan enable included, then legalize
estimate_parasitics -placement
repair_design -max_utilization $repair_utilization
if {[llength [info procs level_place_repair]]} { level_place_repair }
detailed_placement

# Spare groups in the free sites nearest each grid point, then the whole
# placement checked
source $flow_dir/common/spares.tcl
place_spares
check_placement

# Join the supply pins of the cells that placement added
global_connect

# Checks that the placed design must pass
set faults 0
incr faults [check_constraints_match]
incr faults [check_endpoints_constrained]
incr faults [check_macros_legal $keep_out]
incr faults [check_supplies_connected {VDD VSS}]

save_stage 4_place
report_stage_time 4_place $start
if {$faults} { error "$faults placement checks failed" }
