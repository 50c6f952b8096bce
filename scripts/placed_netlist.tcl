# Netlist of a placed level

source [file join [file dirname [info script]] .. flow common setup.tcl]

# Write the netlist of the last placed stage, for the equivalence check
set stage 4_place
if {[info exists ::env(PLACED_STAGE)]} { set stage $::env(PLACED_STAGE) }
load_stage $stage
write_verilog $::env(PLACED_NETLIST)
puts "placed netlist of $level at $stage: $::env(PLACED_NETLIST)"
