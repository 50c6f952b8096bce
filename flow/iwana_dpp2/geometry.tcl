# Two-lane chip outline, core and notch from the settings

set io_offset [expr {[platform_setting IO_SEALRING_OFFSET] + [platform_setting IO_BONDPAD_SIZE]}]
set io_length [platform_setting IO_LENGTH]
set io_width [platform_setting IO_WIDTH]
set pad_limited_side [expr {2 * ($io_offset + $io_length) + $north_pads * $io_width + $filler_room}]
# The pad rows hold whole I/O sites of 1 um, so the die side is rounded up
# to a whole micron
set die_side [expr {ceil(max($pad_limited_side, 2 * ($io_offset + $io_length + $core_to_pads) + $core_side))}]

set core_sites [expr {round($core_side / $site_width)}]
set core_rows [expr {round($core_side / $row_height)}]
set notch_sites [expr {round($core_sites / 3.0)}]
set notch_rows [expr {round($core_rows / 3.0)}]
set core_w [nm [expr {$core_sites * $site_width}]]
set core_h [nm [expr {$core_rows * $row_height}]]
set core_x0 [snap [expr {($die_side - $core_w) / 2}] $site_width]
set core_y0 [snap [expr {($die_side - $core_h) / 2}] $row_height]
set core_x1 [nm [expr {$core_x0 + $core_w}]]
set core_y1 [nm [expr {$core_y0 + $core_h}]]

# The inner corner of the L, where the notch begins
set inner_x [nm [expr {$core_x1 - $notch_sites * $site_width}]]
set inner_y [nm [expr {$core_y1 - $notch_rows * $row_height}]]
set notch [list $inner_x $inner_y $core_x1 $core_y1]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $inner_y \
  $inner_x $inner_y $inner_x $core_y1 $core_x0 $core_y1]
set l_area [expr {$core_w * $core_h - ($core_x1 - $inner_x) * ($core_y1 - $inner_y)}]
set core_area $l_area
set keep_out [list $notch]

# The rails along the notch's inner edges, and their vias, reach up to 1 um
# into it
set notch_inside [list [expr {$inner_x + $notch_clearance}] [expr {$inner_y + $notch_clearance}] \
  $core_x1 $core_y1]

# Shapers by their lane, the number in their instance name
proc shapers_by_lane {} {
  set shapers [dict create]
  foreach inst [insts_of_master $::shaper_master] {
    if {![regexp {(\d+)} [$inst getName] -> lane]} { error "[$inst getName] names no lane" }
    dict set shapers $lane $inst
  }
  return $shapers
}

# Each pair of banks with the channel between them, where the bank
# channels' registers stand and no spare goes, and the channel's direction
proc bank_pair_boxes {} {
  set boxes {}
  foreach {pairs axis} [list $::north_pairs vertical $::east_pairs horizontal] {
    foreach pair $pairs {
      set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
      foreach number [dict get $pair banks] {
        set found 0
        foreach inst [insts_of_master $::bank_master] {
          if {![regexp "u_bank${number}\[./\]u_sram\[./\]" [$inst getName]]} continue
          set box [$inst getBBox]
          set x0 [expr {min($x0, [um [$box xMin]])}]
          set y0 [expr {min($y0, [um [$box yMin]])}]
          set x1 [expr {max($x1, [um [$box xMax]])}]
          set y1 [expr {max($y1, [um [$box yMax]])}]
          set found 1
        }
        if {!$found} { error "no memory of bank $number" }
      }
      lappend boxes [list $x0 $y0 $x1 $y1] $axis
    }
  }
  return $boxes
}

proc level_spare_keep_outs {} {
  return [dict keys [bank_pair_boxes]]
}

# Spares at both ends of each bank channel, beyond the grid: no spare may
# stand in the channel, so its registers are reached from its mouth and its
# far end
proc level_spare_points {} {
  set points {}
  foreach {box axis} [bank_pair_boxes] {
    lassign $box x0 y0 x1 y1
    set step $::spare_channel_step
    if {$axis eq "vertical"} {
      set middle [expr {($x0 + $x1) / 2}]
      lappend points [list $middle [expr {$y0 - $step}]] [list $middle [expr {$y1 + $step}]]
    } else {
      set middle [expr {($y0 + $y1) / 2}]
      lappend points [list [expr {$x0 - $step}] $middle] [list [expr {$x1 + $step}] $middle]
    }
  }
  return $points
}

# The pad cell that a port passes through
proc pad_cell_of_port {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} { return [$iterm getInst] }
  }
  error "port $port has no pad"
}

# The one instance whose name matches a pattern
proc only_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
  return [[block] findInst [lindex $found 0]]
}

# Hold instances in a box of the core by a region of their own
proc hold_in_region {name box insts} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "region %s: %d instances in (%.1f %.1f) to (%.1f %.1f)" $name [llength $insts] {*}$box]
}

# Regions before global placement: both transport sets at the inner
# corner, and the trig_out register by its pad
proc level_place_regions {} {
  global transport_box transport_patterns trig_out_register trig_out_reach core_x0 core_y0
  set members {}
  foreach inst [[block] getInsts] {
    foreach pattern $transport_patterns {
      if {[string match $pattern [$inst getName]]} { lappend members $inst; break }
    }
  }
  set counts {0 0}
  foreach inst $members {
    if {[regexp {^g_lane\\?\[(\d)} [$inst getName] -> lane] && $lane < 2} { lset counts $lane [expr {[lindex $counts $lane] + 1}] }
  }
  puts "transport registers and gates by lane: $counts"
  if {[lindex $counts 0] == 0 || [lindex $counts 0] != [lindex $counts 1]} {
    error "the lanes have {$counts} transport registers and gates"
  }
  lassign $transport_box x0 y0 x1 y1
  hold_in_region transport [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] \
    [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]] $members

  set register [only_inst $trig_out_register]
  set pad_box [[pad_cell_of_port trig_out] getBBox]
  set middle [um [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
  hold_in_region trig_out [list [expr {$middle - $trig_out_reach}] $core_y0 \
    [expr {$middle + $trig_out_reach}] [expr {$core_y0 + 2 * $trig_out_reach}]] [list $register]
}

# After the tree: move the trig_out register's clock pin onto a branch of
# its own, buffers every step from the core clock pad's net, east along the
# pad's height and then south through the gap between the shapers
proc level_after_tree {} {
  global trig_out_register early_branch_buffer early_branch_step core_x0
  set register [only_inst $trig_out_register]
  set clock_pin [$register findITerm CLK]
  set leaf [$clock_pin getNet]
  set pad [pad_cell_of_port core_clk]
  set root [[$pad findITerm p2c] getNet]
  if {$root eq "NULL" || $leaf eq "NULL"} { error "the trig_out register or the clock pad is not connected" }

  # Waypoints: the core's edge beside the pad, the corner above the register, the register
  set pad_box [$pad getBBox]
  set start_y [um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
  set start_x [expr {$core_x0 + 5.0}]
  set box [$register getBBox]
  set end_x [um [$box xMin]]
  set end_y [um [$box yMax]]
  set first [expr {abs($end_x - $start_x)}]
  set length [expr {$first + abs($start_y - $end_y)}]
  set count [expr {int(ceil($length / $early_branch_step))}]

  set master [[ord::get_db] findMaster $early_branch_buffer]
  set net $root
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$i * $length / $count}]
    if {$along <= $first} {
      set x [expr {$start_x + $along * ($end_x > $start_x ? 1 : -1)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y - ($along - $first) * ($end_y < $start_y ? 1 : -1)}]
    }
    set buffer [odb::dbInst_create [block] $master early_branch_buffer_$i]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] early_branch_$i]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "early branch: %d buffers over %.0f um from %s to %s, off %s" \
    $count $length [$root getName] [$register getName] [$leaf getName]]
}

# After the tree: the routing rule on every clock net that drives a buffer,
# an inverter or a clock gate, so that the trunks keep half the resistance
# and their neighbours at a distance; the leaf nets keep the default rule
proc level_clock_routes {} {
  global clock_rule
  if {![info exists clock_rule]} return
  set layers [dict get $clock_rule layers]
  create_ndr -name [dict get $clock_rule name] -width [list $layers [dict get $clock_rule width]] \
    -spacing [list $layers [dict get $clock_rule spacing]]
  set rule [[block] findNonDefaultRule [dict get $clock_rule name]]
  set count 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match *lgcp* $master]} {
        set trunk 1
        break
      }
    }
    if {!$trunk} continue
    $net setNonDefaultRule $rule
    incr count
  }
  puts "clock rule [dict get $clock_rule name] on $count trunk nets"
}
