# Placed timing and area report

source [file join [file dirname [info script]] setup.tcl]

set stage 4_place
load_stage $stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
flow_hook parasitics
set_routing_layers -signal $signal_layers

# Keep the OCV in, whether or not the SDC sets it
set sdc_text [read [set channel [open $sdc_file]]][close $channel]
set notes {}
if {![regexp {set_timing_derate} $sdc_text]} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  lappend notes "the SDC sets no derate: 5% early and late applied here"
}
if {![regexp {set_clock_uncertainty} $sdc_text]} {
  lappend notes "the SDC sets no clock uncertainty: none is in these slacks"
}
estimate_parasitics -placement

# Count what the netlist holds
set counts [dict create cells 0 scan_flops 0 flops 0 clock_gates 0 buffers 0 macros 0 pads 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} {
    if {[string match sg13g2_IOPad* $name]} { dict incr counts pads }
    continue
  }
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_sdf* $name]} { dict incr counts scan_flops }
  if {[string match sg13g2_df* $name]} { dict incr counts flops }
  if {[string match sg13g2_*lgcp* $name]} { dict incr counts clock_gates }
  if {[string match sg13g2_buf* $name]} { dict incr counts buffers }
}

set report_file [stage_path $stage timing.rpt]
set out [open $report_file w]
puts $out "Placed timing of $level at $cell_corner ([file tail $sdc_file], estimated wires)"
foreach note $notes { puts $out "note: $note" }
puts $out ""
dict for {key value} $counts { puts $out [format "%-12s %d" $key $value] }
puts $out [format "%-12s %.0f um2" cell_area $cell_area]
puts $out [format "%-12s %.0f um2" macro_area $macro_area]
puts $out [format "%-12s %.0f um2" core_area $core_area]
puts $out [format "%-12s %.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out ""
set wns 1e30
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set wns [expr {min($wns, [get_property $path slack])}]
}
set tns 0.0
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set tns [expr {$tns + [get_property $path slack]}]
  incr failing
}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  puts $out [format "clock %-10s period %.4f ns, 5%% is %.3f ns" [get_name $clock] $period [expr {0.05 * $period}]]
}
puts $out [format "wns %.3f ns" [expr {min(0.0, $wns)}]]
puts $out [format "tns %.3f ns" $tns]
puts $out [format "worst_slack %.3f ns" $wns]
puts $out [format "failing_endpoints %d" $failing]
close $out

# Worst slack by unit, the first level of the hierarchy
set by_unit [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set name [get_full_name [get_property $path endpoint]]
  set unit "(top level)"
  if {[regexp {^([^./]+)[./].+/[^/]+$} $name -> top_inst]} { set unit $top_inst }
  if {![dict exists $by_unit $unit] || $slack < [dict get $by_unit $unit]} {
    dict set by_unit $unit $slack
  }
}
set out [open $report_file a]
puts $out "\nworst setup slack by unit"
foreach {unit slack} [lrange [lsort -stride 2 -index 1 -real [dict get $by_unit]] 0 39] {
  puts $out [format "  %-32s %8.3f ns" $unit $slack]
}
close $out

# Hold each path group's worst slack to 5% of its clock's period, or of
# the shortest period for groups of exceptions
set periods [dict create]
foreach clock [all_clocks] { dict set periods [get_name $clock] [get_property $clock period] }
set shortest [tcl::mathfunc::min {*}[dict values $periods]]
set misses {}
set out [open $report_file a]
puts $out "\nworst setup slack by path group, against 5% of the period"
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set group [$path path_group_name]
  set period $shortest
  if {[dict exists $periods $group]} { set period [dict get $periods $group] }
  set verdict met
  if {$slack < -0.05 * $period} {
    set verdict missed
    lappend misses "$group at [format %.3f $slack] ns"
  }
  puts $out [format "  %-16s %8.3f ns, budget %.3f ns, %s" $group $slack [expr {-0.05 * $period}] $verdict]
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
puts "wrote $report_file"
if {[llength $misses]} { error "placed timing misses 5% of the period: [join $misses {, }]" }
