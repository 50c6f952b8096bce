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
