# Two-lane chip floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
set start [stage_timer]

read_views
read_netlist
read_sdc $sdc_file

# Square die and L-shaped core
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side 0 $die_side $die_side 0 $die_side] \
  -core_area $core_polygon
source $flow_dir/common/tracks.tcl
puts [format "die %.2f um square, core side %.2f x %.2f um, notch from (%.2f, %.2f)" \
  $die_side $core_w $core_h $inner_x $inner_y]

# Pad rows at the kit's offset from the die edge
set pad_site [[[ord::get_db] findMaster [dict get $supply_masters VDD]] getSite]
make_fake_io_site -name corner_site -width $io_length -height $io_length
make_io_sites -horizontal_site [$pad_site getName] -vertical_site [$pad_site getName] \
  -corner_site corner_site -offset $io_offset

# The pad that a port goes through
proc pad_of_port {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

# Supply pads of the netlist, taken by side where their names tell it,
# and made where the netlist has too few
set spare_supplies [dict create]
dict for {token master} $supply_masters {
  dict set spare_supplies $token [lmap inst [insts_of_master $master] {$inst getName}]
}
proc take_supply_pad {token side} {
  global spare_supplies supply_masters
  set names [dict get $spare_supplies $token]
  set index [lsearch -glob $names *$side*]
  if {$index < 0 && [llength $names]} { set index 0 }
  if {$index >= 0} {
    set name [lindex $names $index]
    dict set spare_supplies $token [lreplace $names $index $index]
    return $name
  }
  set name u_pad_[string tolower $token]_${side}_[incr ::made_supplies]
  odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $supply_masters $token]] $name
  puts "made supply pad $name"
  return $name
}

# Lay out one side: pads in order, a filler's room beside each supply pad,
# the rest spread in whole microns
proc place_side {side entries} {
  global io_offset io_length io_width die_side supply_masters supply_gap
  set row IO_[string toupper $side]
  set row_start [expr {$io_offset + $io_length}]
  set row_length [expr {$die_side - 2 * $row_start}]
  set count [llength $entries]
  set gaps {}
  set base 0.0
  for {set i 0} {$i <= $count} {incr i} {
    set near_supply 0
    foreach j [list [expr {$i - 1}] $i] {
      if {$j >= 0 && $j < $count && [dict exists $supply_masters [lindex $entries $j]]} {
        set near_supply 1
      }
    }
    lappend gaps [expr {$near_supply ? $supply_gap : 0.0}]
    set base [expr {$base + [lindex $gaps end]}]
  }
  set spare [expr {$row_length - $count * $io_width - $base}]
  if {$spare < 0} { error "$side side is [expr {-$spare}] um short for $count pads" }
  set each [expr {floor($spare / ($count + 1))}]
  set left [expr {$spare - $each * ($count + 1)}]
  set first [expr {floor($left / 2)}]
  set position [expr {$row_start + $first}]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$position + [lindex $gaps $i] + $each}]
    set entry [lindex $entries $i]
    if {[dict exists $supply_masters $entry]} {
      set name [take_supply_pad $entry $side]
    } else {
      set name [[pad_of_port $entry] getName]
    }
    place_pad -row $row -location $position $name
    set position [expr {$position + $io_width}]
  }
  puts [format "%s side: %d pads, %.0f um spread between them" $side $count $each]
}
dict for {side entries} $pad_sides {
  place_side $side $entries
}
dict for {token names} $spare_supplies {
  if {[llength $names]} { error "supply pads left over: $names" }
}

# Corners, I/O fillers, the pad ring's own rails and the bond pads
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
place_corners $corner_master
set io_fillers [platform_setting IO_FILLER_CELLS]
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
set bond_master [platform_setting IO_BONDPAD_NAME]
set bond_size [platform_setting IO_BONDPAD_SIZE]
set pads [lmap inst [insts_of_master sg13g2_IOPad*] {$inst getName}]
place_bondpad -bond $bond_master -offset [list [expr {($io_width - $bond_size) / 2.0}] [expr {-$bond_size}]] $pads
remove_io_rows

# Put each signal port on the bond pad of its pad cell. The pad commands
# leave it on TopMetal2, which is above the signal layers, so it moves to
# the bond pad's Metal5, as a small square in the pad's middle: a pin as
# large as the bond pad is extracted as 1.6 pF of wire, which put 1.8 ns on
# every input.
set bonds [insts_of_master $bond_master]
set port_layer [[[ord::get_db] getTech] findLayer $port_layer_name]
foreach pad [insts_of_master sg13g2_IOPad*] {
  set pin [$pad findITerm pad]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set box [$pad getBBox]
  foreach bond $bonds {
    set bond_box [$bond getBBox]
    if {[$bond_box xMax] < [$box xMin] || [$bond_box xMin] > [$box xMax] ||
        [$bond_box yMax] < [$box yMin] || [$bond_box yMin] > [$box yMax]} continue
    set net [$pin getNet]
    if {[[$bond findITerm pad] getNet] eq "NULL"} { [$bond findITerm pad] connect $net }
    foreach bterm [$net getBTerms] {
      foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
      set bpin [odb::dbBPin_create $bterm]
      set middle_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
      set middle_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
      set half [dbu [expr {$port_pin_size / 2.0}]]
      odb::dbBox_create $bpin $port_layer [expr {$middle_x - $half}] [expr {$middle_y - $half}] \
        [expr {$middle_x + $half}] [expr {$middle_y + $half}]
      $bpin setPlacementStatus FIRM
    }
  }
}

# Keep the notch empty below TopMetal1
create_blockage -region $notch
foreach layer_name $notch_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  lassign $notch_inside x0 y0 x1 y1
  odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Place a macro by its lower-left corner, on the site grid
proc place_block {inst x y orient} {
  set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_width]}]
  set y [expr {$::core_y0 + [snap [expr {$y - $::core_y0}] $::row_height]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Find each bank's memory by its master and the bank number in its name
set banks [dict create]
foreach inst [insts_of_master $bank_master] {
  if {![regexp {u_bank(\d+)[./]u_sram[./]} [$inst getName] -> number]} {
    error "[$inst getName] is no bank memory"
  }
  dict set banks $number $inst
}
if {[dict size $banks] != 8} { error "expected 8 bank memories, found [dict size $banks]" }
set bank_w [um [[[dict get $banks 0] getMaster] getWidth]]
set bank_h [um [[[dict get $banks 0] getMaster] getHeight]]

# North arm: R90 pins east, R270 pins west, across the channel
foreach pair $north_pairs {
  lassign [dict get $pair banks] west east
  set x [expr {$core_x0 + [dict get $pair x]}]
  set y [expr {$inner_y + [dict get $pair y]}]
  place_block [dict get $banks $west] $x $y R90
  place_block [dict get $banks $east] [expr {$x + $bank_h + $bank_channel}] $y R270
}

# East arm: MX pins up, R0 pins down, across the channel
foreach pair $east_pairs {
  lassign [dict get $pair banks] south north
  set x [expr {$inner_x + [dict get $pair x]}]
  set y [expr {$core_y0 + [dict get $pair y]}]
  place_block [dict get $banks $south] $x $y MX
  place_block [dict get $banks $north] $x [expr {$y + $bank_h + $bank_channel}] R0
}

# Shapers in a row by lane, then the coefficient memory above them
set shapers [shapers_by_lane]
set orients [dict get $shaper_row orients]
if {[dict size $shapers] < 1 || [dict size $shapers] > [llength $orients]} {
  error "expected 1 to [llength $orients] shapers, found [dict size $shapers]"
}
set orients [lrange $orients 0 [expr {[dict size $shapers] - 1}]]
set x [expr {$core_x0 + [dict get $shaper_row x]}]
set y [expr {$core_y0 + [dict get $shaper_row y]}]
set row_top $y
foreach lane [lsort -integer [dict keys $shapers]] orient $orients {
  set inst [dict get $shapers $lane]
  place_block $inst $x $y $orient
  set x [expr {[um [[$inst getBBox] xMax]] + [dict get $shaper_row gap]}]
  set row_top [expr {max($row_top, [um [[$inst getBBox] yMax]])}]
}
set coefs [insts_of_master $coef_master]
if {[llength $coefs] != 1} { error "expected one $coef_master, found [llength $coefs]" }
place_block [lindex $coefs 0] [expr {$core_x0 + [dict get $coef_place x]}] \
  [expr {$row_top + [dict get $coef_place gap]}] [dict get $coef_place orient]

# Thin out the cells where routes crowd: the mouths of the bank channels,
# where they open into the body, and, where set, the corridor between the
# coefficient memory and the east arm
set relief {}
foreach pair $north_pairs {
  set x [expr {$core_x0 + [dict get $pair x] + $bank_h}]
  lappend relief [list $x [expr {$inner_y - $mouth_depth}] [expr {$x + $bank_channel}] $inner_y]
}
foreach pair $east_pairs {
  set y [expr {$core_y0 + [dict get $pair y] + $bank_h}]
  lappend relief [list [expr {$inner_x - $mouth_depth}] $y $inner_x [expr {$y + $bank_channel}]]
}
if {$coef_corridor} {
  set coef_box [[lindex $coefs 0] getBBox]
  lappend relief [list [um [$coef_box xMax]] [expr {[um [$coef_box yMin]] - $mouth_depth}] $inner_x \
    [expr {[um [$coef_box yMax]] + $mouth_depth}]]
}
foreach area $relief {
  create_blockage -region $area -max_density $relief_density
  puts [format "cells held to %d%% in (%.1f %.1f) to (%.1f %.1f)" $relief_density {*}$area]
}

# Rows stop short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# Utilization of the L, and the side that the target would give
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set row_utilization [expr {100.0 * $cell_area / $row_area}]
set side_at_target [expr {sqrt(($cell_area + $macro_area) / ($target_utilization / 100.0) * 9.0 / 8.0)}]
puts [format "L area %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%, of the rows %.1f%%" \
  $l_area $cell_area $macro_area $utilization $row_utilization]
puts [format "side S at %.0f%% would be %.1f um, against %.2f um set" \
  $target_utilization $side_at_target $core_side]
if {$row_utilization > $max_row_utilization} {
  error [format "the cells fill %.1f%% of the rows, over the %.0f%% that scan, repairs and placement allow; S of %.0f um gives %.0f%% of the L" \
    $row_utilization $max_row_utilization $side_at_target $target_utilization]
}

save_stage 1_floorplan
report_stage_time 1_floorplan $start
