# Bad register placement for the check's own test

# Take the placed layout, move one transport register of lane 1 out of its
# region and the trig_out register away from its pad. check_floorplan must
# then fail on both.
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [stage_path 4_place def]

set moved {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[llength $moved] == 0 && [string match {g_lane*1*.u_lane.transport_q*} $name]} {
    $inst setLocation [dbu [expr {$core_x0 + 600}]] [dbu [expr {$core_y0 + 900}]]
    lappend moved $name
  }
}
foreach inst [[block] getInsts] {
  if {[string match $trig_out_register [$inst getName]]} {
    $inst setLocation [dbu [expr {$core_x0 + 600}]] [dbu [expr {$core_y0 + 1000}]]
    lappend moved [$inst getName]
  }
}
if {[llength $moved] != 2} { error "moved {$moved}, not a transport register and the trig_out register" }
write_def [stage_path moved_registers def]
puts "moved $moved"
