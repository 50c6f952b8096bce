# Shaper floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
set start [stage_timer]

read_views
read_netlist
read_sdc $sdc_file

# Size the core from rows and sites so that nothing is lost to snapping
set core_w [expr {$core_sites * $site_width}]
set core_h [expr {$core_rows * $row_height}]
lassign $core_space space_x space_y
set die_w [expr {$core_w + 2 * $space_x}]
set die_h [expr {$core_h + 2 * $space_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $space_x $space_y [expr {$space_x + $core_w}] [expr {$space_y + $core_h}]]
source $flow_dir/common/tracks.tcl

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [um [[[block] getDieArea] xMax]] [um [[[block] getDieArea] yMax]] \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Place the delay buffer against the south edge, centred, pins up
set srams [insts_of_master $sram_master]
if {[llength $srams] != 1} { error "expected one $sram_master, found [llength $srams]" }
set sram [lindex $srams 0]
set sram_w [um [[$sram getMaster] getWidth]]
set sram_h [um [[$sram getMaster] getHeight]]
set sram_x [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0 - $sram_w) / 2}] $site_width]}]
set sram_y $core_y0
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $sram_orient -exact
$sram setPlacementStatus FIRM

# Cut the rows under the buffer and its halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $min_row_width

# Keep ports on the edge that faces the lane fronts
set ports {}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set_io_pin_constraint -pin_names $ports -region $pin_edge:*
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 10

# Report the room left for the logic, and stop where placement could not fit it
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * ($cell_area + $sram_w * $sram_h) / $core_area}]
set row_utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "core %.0f um2, cells %.0f um2, utilization %.1f%%, of the rows %.1f%%" \
  $core_area $cell_area $utilization $row_utilization]
if {$row_utilization > $max_row_utilization} {
  error [format "the cells fill %.1f%% of the rows, over the %.0f%% that scan, repairs and placement allow" \
    $row_utilization $max_row_utilization]
}

save_stage 1_floorplan
report_stage_time 1_floorplan $start
