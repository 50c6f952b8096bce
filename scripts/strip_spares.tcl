# Floorplan without spares for the check's own test

# Take the placed layout and remove every spare group. check_floorplan must
# then fail.
source [file join [file dirname [info script]] .. flow common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [stage_path 4_place def]

set removed 0
foreach inst [[block] getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
}
write_def [stage_path no_spares def]
puts "removed $removed spare cells"
