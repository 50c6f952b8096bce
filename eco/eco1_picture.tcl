# Picture of revision 1.1's change

source [file join [file dirname [info script]] .. flow common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_DEF)

# Highlight the nets of the change and the spare cells that carry it
select -type Net -name eco1_* -highlight 0
foreach name [split $::env(ECO_CELLS) ,] {
  select -type Inst -name $name -highlight 1
}

# Leave the grid and the other nets out, so that the change stands out
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  gui::set_display_controls $control visible false
}

# Show the area around the two spare groups and the logic they join
lassign $::env(ECO_AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -width 1200 $::env(ECO_IMAGE)
puts "wrote $::env(ECO_IMAGE)"
