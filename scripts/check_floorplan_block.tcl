# Floorplan checks of the shaper block

# Outline from the settings
set die [[block] getDieArea]
set die_w [expr {$core_sites * $site_width + 2 * [lindex $core_space 0]}]
set die_h [expr {$core_rows * $row_height + 2 * [lindex $core_space 1]}]
set faults {}
if {abs([um [$die dx]] - $die_w) > 0.001 || abs([um [$die dy]] - $die_h) > 0.001} {
  lappend faults [format "die is %.2f x %.2f um, the settings give %.2f x %.2f" \
    [um [$die dx]] [um [$die dy]] $die_w $die_h]
}
check outline $faults [format "(%.2f x %.2f um)" $die_w $die_h]

# The delay buffer along the south edge, pins up to the logic
set faults {}
set srams [insts_of_master $sram_master]
if {[llength $srams] != 1} {
  lappend faults "[llength $srams] delay buffers"
} else {
  set sram [lindex $srams 0]
  set faults [check_orient $sram $sram_orient]
  set box [$sram getBBox]
  if {abs([um [$box yMin]] - [lindex $core_space 1]) > 0.001} {
    lappend faults "[$sram getName] is not on the core's south edge"
  }
}
check buffer_place $faults

check_halos $sram_halo

# Ports on the edge that faces the lane fronts, supplies on TopMetal1
set faults {}
set edge_of [dict create top yMax bottom yMin left xMin right xMax]
set edge [dict get $edge_of $pin_edge]
set supply_pins 0
foreach bterm [[block] getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$supply} {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend faults "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
        }
      } elseif {[$box $edge] != [$die $edge]} {
        lappend faults "port [$bterm getName] is off the $pin_edge edge"
      }
    }
  }
}
if {$supply_pins == 0} { lappend faults "no supply pins" }
check pin_sides $faults "(signals $pin_edge, supplies on $supply_pin_layer)"
