# Clock tree synthesis

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/figures.tcl
source $flow_dir/common/margins.tcl
set start [stage_timer]

# Build the trees in the first mode alone: in shift mode the test clock
# muxes join every tree to the core clock's
load_stage_corners 5_stitch $repair_corners
read_modes [lindex $flow_modes 0]
source $platform_dir/setRC.tcl
flow_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
puts "memory clock pins with the hold margin: [memory_hold_margin]"

# Build every tree, leaves of at most the cells' fanout limit; a hook bounds
# the skew where the tree builder takes a limit
set cts_options {}
flow_hook cts

# Gates that the level splits before the tree
if {[llength [info procs level_before_tree]]} { level_before_tree }
if {[info exists cts_buffers]} { lappend cts_options -buf_list $cts_buffers }
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_options
set_propagated_clock [all_clocks]

# Keep the spare flops from the repairs too, now that they hang on the tree:
# the tree builder stops on a flop that is kept before it runs
set spare_flops 0
foreach inst [[block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "kept $spare_flops spare flops"

# Branches that the level wires by hand after the tree
if {[llength [info procs level_after_tree]]} { level_after_tree }

# Read the constraints of every mode again, so that the port budgets count
# from the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

# Repair the data paths behind the tree, then legalize
repair_design -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement
global_connect

# Routing rules of the finished tree's nets, where the level sets them
if {[llength [info procs level_clock_routes]]} { level_clock_routes }

stage_figures 6_cts [dict create cell_area_um2 [cell_area]]
set faults [check_supplies_connected {VDD VSS}]
save_stage 6_cts
report_stage_time 6_cts $start
if {$faults} { error "supply check failed" }
