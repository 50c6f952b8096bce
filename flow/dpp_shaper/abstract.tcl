# Shaper views for the chip level

source [file join [file dirname [info script]] .. common setup.tcl]
set start [stage_timer]

load_stage 9_final

# Read the SDC without its input drivers, so that the chip's own drivers
# count once in the model
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set view_sdc $build_dir/view_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
}
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Time the routed wires, so that the model holds the tree's latency
extract_parasitics -for_timing -ext_model_file $extraction_rules

write_timing_model -library_name ${flow_top}_$corner $build_dir/${flow_top}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$flow_top.lef

# Let the chip mirror the block, which the abstract does not declare
set channel [open $build_dir/$flow_top.lef]
set lef [read $channel]
close $channel
if {![regsub {(\n\s*SIZE [^\n]*;)} $lef "\\1\n  SYMMETRY X Y ;" lef]} {
  error "no SIZE in $build_dir/$flow_top.lef"
}
set channel [open $build_dir/$flow_top.lef w]
puts -nonewline $channel $lef
close $channel
puts "wrote $build_dir/$flow_top.lef and ${flow_top}_$corner.lib"
report_stage_time views_$corner $start
