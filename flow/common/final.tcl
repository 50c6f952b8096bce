# Fillers and the final database

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/figures.tcl
source $flow_dir/common/nets.tcl
set start [stage_timer]

load_stage_corners 8_droute $repair_corners
set ::clock_tree_built 1
read_modes

# Fill the gaps in the rows with plain fill cells; decap cells break the
# kit's Metal1 rule M1.b
filler_placement $fill_cells
global_connect
check_placement

set faults 0
incr faults [check_supplies_connected {VDD VSS}]
incr faults [check_macros_legal $keep_out]
incr faults [check_scan_chains $scan_chains $build_dir/scan_chains.txt $scan_balance $sync_first_stages $scan_blocks]
set unrouted [expr {[design_is_routed] ? 0 : 1}]
if {$unrouted} {
  puts "check routed: FAIL"
  design_is_routed -verbose
  incr faults
} else {
  puts "check routed: pass"
}

# Write the database and DEF before anything extracts parasitics, which
# drops the router's patches
set fillers 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isFiller]} { incr fillers }
}
puts "placed $fillers fill cells"
save_stage 9_final
report_stage_time 9_final $start
if {$faults} { error "$faults final checks failed" }
