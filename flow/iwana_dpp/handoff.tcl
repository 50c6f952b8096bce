# Chip views for integration

source [file join [file dirname [info script]] .. common setup.tcl]
set start [clock milliseconds]

set handoff_dir $::env(FLOW_HANDOFF_DIR)
set work_dir $::env(FLOW_HANDOFF_WORK)
set spef $::env(FLOW_SPEF)
set mode func
if {[info exists ::env(FLOW_HANDOFF_MODE)]} { set mode $::env(FLOW_HANDOFF_MODE) }

# The layout: the flow's final stage, or a later one of a revision
set stage 9_final
if {[info exists ::env(FLOW_HANDOFF_LAYOUT)]} {
  set build_dir [file normalize $::env(FLOW_HANDOFF_LAYOUT)]
  set stage $::env(FLOW_HANDOFF_STAGE)
}
foreach file [list [stage_path $stage odb] $sdc_file $spef] {
  if {![file exists $file]} { error "missing input $file" }
}
file mkdir $handoff_dir $work_dir

load_stage $stage

# Read the SDC without its input drivers, so that the board's own drivers
# count once in the model
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set view_sdc $work_dir/view_${mode}_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $channel $line }
}
close $channel
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# In the shift mode every SPI reset is the rst_n pin (make check-shift-resets),
# but gates that synthesis shares between the modes' reset terms can leave the
# timer a path from spi_cs_n to those resets, and to nothing else. Cut it, so
# that the model gives spi_cs_n no arc in this mode. The model keeps only
# exceptions without -to.
if {$mode eq "shift"} {
  set_false_path -from [get_ports spi_cs_n]
}

# Time the routed wires with the parasitics of sign-off
read_spef $spef

# Name the functional model by its corner alone, and the shift model by
# mode and corner. Files are named by the level, and the model's cell and the
# abstract's macro by the module that the netlist holds.
set model_name ${level}_$corner
if {$mode ne "func"} { set model_name ${level}_${mode}_$corner }
set model $handoff_dir/$model_name.lib
write_timing_model -library_name $model_name $model

# Give IOVDD the voltage of the I/O library, because the model gives every
# supply the core's nominal voltage
set channel [open $platform_dir/lib/sg13g2_io_$io_corner.lib]
set io_text [read $channel]
close $channel
if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} $io_text -> io_voltage]} {
  error "no iovdd voltage in sg13g2_io_$io_corner.lib"
}
set channel [open $model]
set text [read $channel]
close $channel
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_voltage)" text]} {
  error "no IOVDD voltage in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "handoff: wrote $model, cell [[block] getName], IOVDD at $io_voltage V"

# Write the abstract once, after the first corner's model. Each signal port
# of the floorplan is a 10 um square on Metal5 under its bond pad, so the
# port is given the bond pad's TopMetal2 plate first, the shape that the
# supply pins already have. The database is not saved.
if {[info exists ::env(FLOW_HANDOFF_LEF)] && $::env(FLOW_HANDOFF_LEF)} {
  set pad_layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set ports 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bond_pads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq [platform_setting IO_BONDPAD_NAME]} {
        lappend bond_pads $iterm
      }
    }
    if {[llength $bond_pads] != 1} { error "port [$bterm getName] has [llength $bond_pads] bond pads" }
    set box [[lindex $bond_pads 0] getBBox]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pad_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr ports
  }
  puts "handoff: $ports signal ports moved to their bond pads"
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  puts "handoff: wrote $handoff_dir/$level.lef, macro [[block] getName]"
}
puts [format "handoff: %s %s took %.1f s" $mode $corner [expr {([clock milliseconds] - $start) / 1000.0}]]
