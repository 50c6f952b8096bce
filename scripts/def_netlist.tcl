# Netlist of a placed DEF

# Write the Verilog of a DEF, and optionally its parasitics estimated from placement, so that the
# sign-off scripts can run on a layout before it is routed and extracted.
foreach name {NETLIST_DEF NETLIST_LEFS NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "netlist: ERROR $name is not set"
    exit 1
  }
}
foreach file [concat $::env(NETLIST_LEFS) [list $::env(NETLIST_DEF)]] {
  if {![file exists $file]} {
    puts "netlist: ERROR $file is missing"
    exit 1
  }
}

# Read the views and the layout
foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
if {[info exists ::env(NETLIST_LIBS)]} {
  foreach lib $::env(NETLIST_LIBS) { read_liberty $lib }
}
read_def $::env(NETLIST_DEF)

write_verilog $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DEF)"

# Estimate the wires from placement
if {[info exists ::env(NETLIST_SPEF)] && $::env(NETLIST_SPEF) ne ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
  puts "netlist: $::env(NETLIST_SPEF) estimated from placement"
}
