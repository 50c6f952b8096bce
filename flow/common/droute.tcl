# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/figures.tcl
source $flow_dir/common/margins.tcl
set start [stage_timer]

load_stage_corners 7_groute $repair_corners
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
flow_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [stage_path 7_groute guide]

# Route on Metal1 to Metal5 alone; TopMetal1 and TopMetal2 carry the grid
set drc_report [stage_path 8_droute drc.rpt]
detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
  -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]

# Hold ECO on the routed layout: the capture pins that the settings list get
# more hold uncertainty, and the router's own repair inserts and routes the
# cells that they need. It repairs hold alone, so setup is let be down to
# -2 ns, below the one setup miss of this view (trig_out against the ideal
# clock, which sign-off times against the clock at its pin).
if {[info exists routed_hold_pins] && [llength $routed_hold_pins]} {
  set pins [get_pins $routed_hold_pins]
  foreach mode [dict keys $flow_modes] {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $routed_hold_margin}] $pins
  }
  repair_routed_timing -skip_design -setup_margin -2.0 -hold_margin $hold_margin -rounds 1 \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer]
  foreach mode [dict keys $flow_modes] {
    set_mode $mode
    set_clock_uncertainty -hold $clock_hold_uncertainty $pins
  }
  set_mode func
  set violations [detailed_route_num_drvs]
  puts "routed hold ECO on [llength $pins] capture pins: $violations router violations"
}
set antennas [check_antennas -report_file [stage_path 8_droute antenna.rpt]]

# Save before extracting, which drops the router's patches, then time the
# extracted wires
save_stage 8_droute
extract_parasitics -for_timing -ext_model_file $extraction_rules
stage_figures 8_droute [dict create router_violations $violations antenna_nets $antennas \
  cell_area_um2 [cell_area]]
report_stage_time 8_droute $start
