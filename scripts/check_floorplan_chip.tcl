# Floorplan checks of the chip

# Square die of the derived side, around the core of the frozen outline
set die [[block] getDieArea]
set faults {}
if {abs([um [$die dx]] - $die_side) > 0.001 || abs([um [$die dy]] - $die_side) > 0.001} {
  lappend faults [format "die is %.2f x %.2f um, not %.2f square" [um [$die dx]] [um [$die dy]] $die_side]
}
if {abs($core_side - $frozen_core_side) > 0.001} {
  lappend faults [format "core side %.2f um is a trial, the frozen outline has %.2f um" $core_side $frozen_core_side]
}
set core [[block] getCoreArea]
if {abs([um [$core dx]] - $core_w) > 0.001 || abs([um [$core dy]] - $core_h) > 0.001} {
  lappend faults [format "core is %.2f x %.2f um, the settings give %.2f x %.2f" \
    [um [$core dx]] [um [$core dy]] $core_w $core_h]
}
check outline $faults [format "(die %.2f um square, core %.2f x %.2f um)" $die_side $core_w $core_h]

# Notch: no row, cell, macro, wire or via below TopMetal1 in it, and
# blockages that keep it so
lassign $notch_inside nx0 ny0 nx1 ny1
set faults {}
foreach row [[block] getRows] {
  if {[overlaps [$row getBBox] $nx0 $ny0 $nx1 $ny1]} { lappend faults "row [$row getName] enters the notch" }
}
foreach inst [[block] getInsts] {
  if {[is_pad $inst]} continue
  if {[overlaps [$inst getBBox] $nx0 $ny0 $nx1 $ny1]} { lappend faults "[$inst getName] enters the notch" }
}
set low_layers {}
foreach name $notch_layers { lappend low_layers $name }
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $nx0 $ny0 $nx1 $ny1]} continue
      if {[$box isVia]} {
        set layer [[[$box getBlockVia] getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $low_layers} {
        lappend faults [format "%s has a %s shape in the notch at (%.2f, %.2f) to (%.2f, %.2f)" \
          [$net getName] $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {[overlaps $shape $nx0 $ny0 $nx1 $ny1]} { lappend faults "net [$net getName] is wired in the notch" }
  }
}
set placement_blocked 0
foreach blockage [[block] getBlockages] {
  if {[inside [$blockage getBBox] $nx0 $ny0 $nx1 $ny1] == 0 &&
      [overlaps [$blockage getBBox] $nx0 $ny0 $nx1 $ny1]} {
    set box [$blockage getBBox]
    if {[$box xMin] <= [dbu $nx0] && [$box yMin] <= [dbu $ny0] && [$box xMax] >= [dbu $nx1] && [$box yMax] >= [dbu $ny1]} {
      set placement_blocked 1
    }
  }
}
if {!$placement_blocked} { lappend faults "no placement blockage covers the notch" }
set routing_blocked {}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [dbu $nx0] && [$box yMin] <= [dbu $ny0] && [$box xMax] >= [dbu $nx1] && [$box yMax] >= [dbu $ny1]} {
    lappend routing_blocked [[$box getTechLayer] getName]
  }
}
foreach name $notch_layers {
  if {$name ni $routing_blocked} { lappend faults "no routing blockage on $name covers the notch" }
}
check notch_empty $faults [format "(%.2f, %.2f) to (%.2f, %.2f)" $nx0 $ny0 $nx1 $ny1]

check_halos $macro_halo

# Pads: each on its side in the table's order, supply pads apart, corners,
# fillers closing every row and a bond pad on every pad
set row_start [expr {$io_offset + $io_length}]
set row_end [expr {$die_side - $row_start}]
proc side_band {side} {
  global io_offset io_length die_side
  set near $io_offset
  set far [expr {$io_offset + $io_length}]
  switch $side {
    west  { return [list $near 0 $far $die_side] }
    east  { return [list [expr {$die_side - $far}] 0 [expr {$die_side - $near}] $die_side] }
    south { return [list 0 $near $die_side $far] }
    north { return [list 0 [expr {$die_side - $far}] $die_side [expr {$die_side - $near}]] }
  }
}
proc along {side box} {
  return [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
}
proc pad_of_port {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} { return "" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { return [$iterm getInst] }
  }
  return ""
}
set faults {}
set supply_by_master [dict create]
dict for {token master} $supply_masters { dict set supply_by_master $master $token }
dict for {side entries} $pad_sides {
  lassign [side_band $side] bx0 by0 bx1 by1
  # What stands in the side's row, in order along it
  set row_insts {}
  foreach inst [[block] getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} continue
    if {[inside [$inst getBBox] $bx0 $by0 $bx1 $by1]} { lappend row_insts [list [along $side [$inst getBBox]] $inst] }
  }
  set row_insts [lsort -integer -index 0 $row_insts]
  set pads {}
  set covered 0
  foreach item $row_insts {
    set inst [lindex $item 1]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[along $side $box] >= [dbu $row_start] && [along $side $box] < [dbu $row_end]} {
      incr covered [expr {$side in {west east} ? [$box getDY] : [$box getDX]}]
    }
    if {[string match sg13g2_IOPad* $master]} { lappend pads $inst }
  }
  # The table's order, supply pads by kind
  set found {}
  foreach inst $pads {
    set master [[$inst getMaster] getName]
    if {[dict exists $supply_by_master $master]} {
      lappend found [dict get $supply_by_master $master]
    } else {
      set port ""
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] { set port [$bterm getName] }
        }
      }
      lappend found $port
    }
  }
  set same [expr {[llength $found] == [llength $entries]}]
  foreach a $found b $entries { if {$a ne $b} { set same 0 } }
  if {!$same} {
    lappend faults "$side side holds {$found}, the table gives {$entries}"
  }
  # Supply pads never abut another pad
  for {set i 1} {$i < [llength $pads]} {incr i} {
    set a [lindex $pads [expr {$i - 1}]]
    set b [lindex $pads $i]
    set gap [expr {[um [along $side [$b getBBox]]] - [um [along $side [$a getBBox]]] - $io_width}]
    set supply [expr {[dict exists $supply_by_master [[$a getMaster] getName]] ||
                      [dict exists $supply_by_master [[$b getMaster] getName]]}]
    if {$supply && $gap < $supply_gap} {
      lappend faults "[$a getName] and [$b getName] abut with a supply pad between them"
    }
  }
  if {abs([um $covered] - ($row_end - $row_start)) > 0.001} {
    lappend faults [format "%s row is %.2f um filled of %.2f" $side [um $covered] [expr {$row_end - $row_start}]]
  }
}
set corners [insts_of_master $corner_master]
if {[llength $corners] != 4} { lappend faults "[llength $corners] corner cells" }
set bond_master [platform_setting IO_BONDPAD_NAME]
set bonds [insts_of_master $bond_master]
set pads [insts_of_master sg13g2_IOPad*]
foreach pad $pads {
  set box [$pad getBBox]
  set bonded 0
  foreach bond $bonds {
    set bbox [$bond getBBox]
    if {[$bbox xMax] >= [$box xMin] && [$bbox xMin] <= [$box xMax] &&
        [$bbox yMax] >= [$box yMin] && [$bbox yMin] <= [$box yMax]} { set bonded 1 }
  }
  if {!$bonded} { lappend faults "[$pad getName] has no bond pad" }
}
check pads $faults "([llength $pads] pads, [llength $bonds] bond pads)"

# Banks in facing pairs, with their pins across the channel, which is as
# wide as set to within the site or row that the macros snap to
set faults {}
set banks [dict create]
foreach inst [insts_of_master $bank_master] {
  if {[regexp {u_bank(\d+)[./]u_sram[./]} [$inst getName] -> number]} { dict set banks $number $inst }
}
if {[dict size $banks] != 8} { lappend faults "[dict size $banks] banks found" }
foreach pair $north_pairs {
  lassign [dict get $pair banks] west east
  if {![dict exists $banks $west] || ![dict exists $banks $east]} continue
  set a [dict get $banks $west]
  set b [dict get $banks $east]
  lappend faults {*}[check_orient $a R90] {*}[check_orient $b R270]
  foreach inst [list $a $b] {
    if {![inside [$inst getBBox] $core_x0 $inner_y $inner_x $core_y1]} { lappend faults "[$inst getName] is out of the north arm" }
  }
  set channel [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
  if {abs($channel - $bank_channel) > $site_width} { lappend faults "banks $west and $east are $channel um apart" }
}
foreach pair $east_pairs {
  lassign [dict get $pair banks] south north
  if {![dict exists $banks $south] || ![dict exists $banks $north]} continue
  set a [dict get $banks $south]
  set b [dict get $banks $north]
  lappend faults {*}[check_orient $a MX] {*}[check_orient $b R0]
  foreach inst [list $a $b] {
    if {![inside [$inst getBBox] $inner_x $core_y0 $core_x1 $inner_y]} { lappend faults "[$inst getName] is out of the east arm" }
  }
  set channel [um [expr {[[$b getBBox] yMin] - [[$a getBBox] yMax]}]]
  if {abs($channel - $bank_channel) > $row_height} { lappend faults "banks $south and $north are $channel um apart" }
}
check bank_pairs $faults

# Coefficient memory and shapers in the body, the second shaper mirrored
set faults {}
set body [list $core_x0 $core_y0 $inner_x $inner_y]
set coefs [insts_of_master $coef_master]
if {[llength $coefs] != 1} {
  lappend faults "[llength $coefs] coefficient memories"
} else {
  lappend faults {*}[check_orient [lindex $coefs 0] [dict get $coef_place orient]]
  if {![inside [[lindex $coefs 0] getBBox] {*}$body]} { lappend faults "the coefficient memory is out of the body" }
}
set orients {}
set shapers [shapers_by_lane]
if {[dict size $shapers] == 0} { lappend faults "no shaper" }
foreach lane [lsort -integer [dict keys $shapers]] {
  set inst [dict get $shapers $lane]
  set wanted [lindex [dict get $shaper_row orients] $lane]
  if {$wanted eq ""} { lappend faults "[$inst getName] is one shaper too many"; continue }
  lappend faults {*}[check_orient $inst $wanted]
  if {![inside [$inst getBBox] {*}$body]} { lappend faults "[$inst getName] is out of the body" }
  lappend orients [$inst getOrient]
}
if {[llength $orients] > 1 && [llength [lsort -unique $orients]] == 1} {
  lappend faults "the shapers are not mirrored"
}
check body_macros $faults

# Both lanes' transport registers in one region at the inner corner, where
# the level sets one
if {[info exists transport_box]} {
  lassign $transport_box x0 y0 x1 y1
  set box [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]]
  set faults {}
  set counts {0 0}
  foreach inst [[block] getInsts] {
    set member 0
    foreach pattern $transport_patterns {
      if {[string match $pattern [$inst getName]]} { set member 1 }
    }
    if {!$member} continue
    if {[regexp {^g_lane\\?\[(\d)} [$inst getName] -> lane] && $lane < 2} {
      lset counts $lane [expr {[lindex $counts $lane] + 1}]
    }
    if {![inside [$inst getBBox] {*}$box]} { lappend faults "[$inst getName] is out of the transport region" }
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 0] != [lindex $counts 1]} {
    lappend faults "the lanes have {$counts} transport registers and gates"
  }
  check transport_region $faults [format "(lanes {%s} in (%.1f %.1f) to (%.1f %.1f))" $counts {*}$box]
}

# The trig_out register within reach of its pad's middle, by the core's
# south edge, where the level sets it
if {[info exists trig_out_register]} {
  set faults {}
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $trig_out_register [$inst getName]]} { lappend found $inst }
  }
  set pad [pad_of_port trig_out]
  set detail ""
  if {[llength $found] != 1 || $pad eq ""} {
    lappend faults "[llength $found] trig_out registers, pad '$pad'"
  } else {
    set box [[lindex $found 0] getBBox]
    set pad_box [$pad getBBox]
    set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2 - ([$pad_box xMin] + [$pad_box xMax]) / 2}]])}]
    set height [expr {[um [$box yMin]] - $core_y0}]
    if {$offset > $trig_out_reach || $height > 2 * $trig_out_reach} {
      lappend faults [format "%s stands %.1f um aside of its pad and %.1f um above the core's edge" \
        [[lindex $found 0] getName] $offset $height]
    }
    set detail [format "(%.1f um aside of its pad, %.1f um above the core's edge)" $offset $height]
  }
  check trig_out_register $faults $detail
}
