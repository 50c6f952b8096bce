# Picture of a saved stage

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(FLOW_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def [stage_path $stage def]

set image $build_dir/$stage.png
if {[info exists ::env(FLOW_IMAGE)]} { set image $build_dir/$::env(FLOW_IMAGE).png }
set pixels 2000
if {[info exists ::env(FLOW_IMAGE_PIXELS)]} { set pixels $::env(FLOW_IMAGE_PIXELS) }
set die_w [um [[[block] getDieArea] dx]]
save_image -resolution [expr {$die_w / double($pixels)}] $image
puts "wrote $image"
