# Global routing, antenna protection and repairs

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/figures.tcl
source $flow_dir/common/margins.tcl
set start [stage_timer]

load_stage_corners 6_cts $repair_corners
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
flow_hook parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Guard the pins of hardened blocks, whose abstracts state no gate area: a
# diode beside each block input and beside each gate that a block drives
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes 0
proc add_diode {net near} {
  global diode_master diodes
  set diode [odb::dbInst_create [block] $diode_master block_diode_[incr diodes]]
  lassign $near x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $guarded_blocks} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "INPUT"} {
      set box [$iterm getBBox]
      add_diode $net [list [$box xMin] [$box yMin]]
    } elseif {$type eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || [[$load getMTerm] getIoType] ne "INPUT"} continue
        add_diode $net [[$load getInst] getLocation]
      }
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  puts "placed $diodes diodes beside the pins of [join $guarded_blocks {, }]"
}

# Route on the grid, with each layer's capacity cut as the settings say,
# and count the places over capacity. The first routes only give the
# repairs their wires, so only the repaired round must be free of overflow.
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_globally {round fatal} {
  set report [stage_path 7_groute congestion_$round.rpt]
  file delete $report
  global_route -congestion_report_file $report -allow_congestion
  set overflow [expr {[file exists $report] ? [count_markers $report] : 0}]
  puts "global route, $round: $overflow places over capacity"
  if {$overflow} {
    save_stage 7_groute_congested_$round
    if {$fatal} { error "global route overflows in $overflow places, see $report" }
  }
  return $overflow
}
route_globally first 0

# Repair on the routes, then route again with the changes
estimate_parasitics -global_routing
repair_design -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
if {[llength [info procs level_route_repair]]} { level_route_repair }
detailed_placement
set overflow [route_globally repaired 1]

# Diodes where a route still breaks the antenna rules
repair_antennas $diode_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file [stage_path 7_groute antenna.rpt]]
check_placement
global_connect

estimate_parasitics -global_routing
stage_figures 7_groute [dict create overflow $overflow antenna_nets $antennas block_diodes $diodes \
  cell_area_um2 [cell_area]]
write_guides [stage_path 7_groute guide]
save_stage 7_groute
report_stage_time 7_groute $start
