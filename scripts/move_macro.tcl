# Bad floorplan for the check's own test

# Take the placed layout and move one macro where the floorplan forbids it:
# a north-arm bank into the notch at the chip, the delay buffer up by its
# halo in the shaper. check_floorplan must then fail.
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [stage_path 4_place def]

if {$flow_top in {iwana_dpp iwana_dpp2}} {
  set inst ""
  foreach candidate [insts_of_master $bank_master] {
    if {[regexp {u_bank6[./]} [$candidate getName]]} { set inst $candidate }
  }
  set x [dbu [expr {$inner_x + 40}]]
  set y [[$inst getBBox] yMin]
} else {
  set inst [lindex [insts_of_master $sram_master] 0]
  set x [[$inst getBBox] xMin]
  set y [expr {[[$inst getBBox] yMin] + [dbu [expr {2 * $sram_halo}]]}]
}
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_def [stage_path moved_macro def]
puts [format "moved %s to (%.2f, %.2f)" [$inst getName] [um $x] [um $y]]
