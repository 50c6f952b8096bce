# Spare cell groups

# The group's cells and pins to tie, from the settings
proc spare_masters {} {
  set masters {}
  foreach {name count} $::spare_group {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no spare cell $name" }
    for {set i 0} {$i < $count} {incr i} { lappend masters $master }
  }
  return $masters
}

# Areas that no spare may touch: every blockage, each macro with its halo,
# and the level's own keep-outs (boxes in microns)
proc spare_keep_outs {} {
  set boxes {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [dbu $::spare_macro_halo]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  if {[info commands level_spare_keep_outs] ne ""} {
    foreach box [level_spare_keep_outs] {
      lappend boxes [lmap value $box { dbu $value }]
    }
  }
  return $boxes
}

proc box_clear {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

# Occupied stretches of each row, from the placed cells
proc row_occupancy {} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $row]
  }
  set taken [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return [list $rows $taken]
}

# The free site nearest to a point for a cell of a width, in rows within a
# distance of it, or "" if there is none
proc nearest_free_site {x y width rows taken keep_outs reach} {
  set best ""
  set best_distance [expr {double($reach)}]
  set site [dbu $::site_width]
  set height [dbu $::row_height]
  foreach entry $rows {
    lassign $entry row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $height / 2.0 - $y)}]
    if {$dy >= $best_distance} continue
    set stretches [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    set free_start $row_x0
    foreach stretch [concat $stretches [list [list $row_x1 $row_x1]]] {
      lassign $stretch used_x0 used_x1
      set gap_end [expr {min($used_x0, $row_x1)}]
      if {$gap_end - $free_start >= $width} {
        # Nearest site in the gap, on the row's site grid
        set want [expr {$x - $width / 2.0}]
        set want [expr {max($free_start, min($want, $gap_end - $width))}]
        set cell_x [expr {$row_x0 + int(ceil(($want - $row_x0) / double($site))) * $site}]
        if {$cell_x + $width > $gap_end} { set cell_x [expr {$cell_x - $site}] }
        if {$cell_x >= $free_start && [box_clear $cell_x $row_y [expr {$cell_x + $width}] \
              [expr {$row_y + $height}] $keep_outs]} {
          set distance [expr {hypot($cell_x + $width / 2.0 - $x, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cell_x $row_y $orient]
          }
        }
      }
      set free_start [expr {max($free_start, $used_x1)}]
    }
  }
  return $best
}

# Grid points over the core, the centre of each of an even split of its box
proc spare_points {} {
  set core [[block] getCoreArea]
  set pitch [dbu [expr {$::spare_reach * sqrt(2.0)}]]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {[$core xMin] + ($i + 0.5) * [$core dx] / $columns}] \
        [expr {[$core yMin] + ($j + 0.5) * [$core dy] / $rows}]]
    }
  }
  puts [format "spare grid: %d by %d, pitch %.1f by %.1f um" $columns $rows \
    [um [expr {[$core dx] / $columns}]] [um [expr {[$core dy] / $rows}]]]
  if {[info commands level_spare_points] ne ""} {
    foreach point [level_spare_points] {
      lappend points [lmap value $point { dbu $value }]
    }
  }
  return $points
}

# A point that the rows serve: off the level's keep-outs, such as the notch
proc point_served {x y} {
  foreach box $::keep_out {
    lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  return 1
}

# One group round the free site nearest a point, its inputs tied low and
# its flop on the clock, fixed and kept from the repairs. Gives the group's
# centre, or "" where no site is free within the search distance.
proc place_group {name x y} {
  global spare_rows spare_taken spare_keep_outs spare_cells
  set masters [spare_masters]
  set anchor [nearest_free_site $x $y [[lindex $masters 0] getWidth] $spare_rows $spare_taken \
    $spare_keep_outs [dbu $::spare_search]]
  if {$anchor eq ""} { return "" }
  lassign $anchor x y
  set y [expr {$y + [dbu $::row_height] / 2}]
  set members {}
  set index 0
  set sum_x 0.0
  set sum_y 0.0
  set tie_master [[ord::get_db] findMaster $::spare_tie]
  foreach master [concat $masters [lrepeat [spare_ties $masters] $tie_master]] {
    set width [$master getWidth]
    set spot [nearest_free_site $x $y $width $spare_rows $spare_taken $spare_keep_outs [dbu $::spare_search]]
    if {$spot eq ""} { error "no free site for $name within $::spare_search um of ([um $x], [um $y])" }
    lassign $spot cell_x cell_y orient
    set inst [odb::dbInst_create [block] $master ${name}_[regsub {^sg13g2_} [$master getName] {}]_$index]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    dict lappend spare_taken $cell_y [list $cell_x [expr {$cell_x + $width}]]
    lappend members $inst
    set sum_x [expr {$sum_x + $cell_x + $width / 2.0}]
    set sum_y [expr {$sum_y + $cell_y + [dbu $::row_height] / 2.0}]
    incr index
  }
  tie_group $name $members [spare_clock_net]
  incr spare_cells [llength $members]
  return [list [expr {$sum_x / $index}] [expr {$sum_y / $index}]]
}

# Logic cells with the reach that each must have to a group: the level's
# keep-outs, such as the bank channels, have a reach of their own
proc spare_clients {} {
  set level_boxes {}
  if {[info commands level_spare_keep_outs] ne ""} {
    foreach box [level_spare_keep_outs] { lappend level_boxes [lmap value $box { dbu $value }] }
  }
  set clients {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match ${::spare_prefix}* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set reach [dbu $::spare_reach]
    foreach box $level_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set reach [dbu $::spare_channel_reach] }
    }
    lappend clients [list $x $y $reach]
  }
  return $clients
}

# A group at each grid point, then more where a logic cell is still out of
# reach, as where a point was moved off a macro
proc place_spares {} {
  global spare_rows spare_taken spare_keep_outs spare_cells
  set spare_keep_outs [spare_keep_outs]
  lassign [row_occupancy] spare_rows spare_taken
  set spare_cells 0
  set centres {}
  foreach point [spare_points] {
    lassign $point x y
    if {![point_served $x $y]} continue
    set centre [place_group [format "%s%02d" $::spare_prefix [llength $centres]] $x $y]
    if {$centre eq ""} {
      puts [format "spare grid point (%.1f, %.1f) has no free site within %.0f um, skipped" [um $x] [um $y] $::spare_search]
      continue
    }
    lappend centres $centre
  }
  set grid_groups [llength $centres]

  set clients [spare_clients]
  set nearest [lrepeat [llength $clients] 1e12]
  set added 0
  while 1 {
    set worst 0.0
    set worst_client ""
    set index 0
    foreach client $clients distance $nearest {
      lassign $client x y reach
      foreach centre [lrange $centres end-[expr {$added > 0 ? 0 : [llength $centres] - 1}] end] {
        set distance [expr {min($distance, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      lset nearest $index $distance
      if {$distance - $reach > $worst} {
        set worst [expr {$distance - $reach}]
        set worst_client $client
      }
      incr index
    }
    if {$worst_client eq ""} break
    if {$added >= $::spare_extra_groups} {
      error [format "a logic cell at (%.1f, %.1f) is still %.0f um beyond reach after %d extra groups" \
        [um [lindex $worst_client 0]] [um [lindex $worst_client 1]] [um $worst] $added]
    }
    lassign $worst_client x y
    set centre [place_group [format "%s%02d" $::spare_prefix [llength $centres]] $x $y]
    if {$centre eq ""} { error [format "no free site within %.0f um of (%.1f, %.1f)" $::spare_search [um $x] [um $y]] }
    puts [format "extra spare group at (%.1f, %.1f), for a logic cell %.0f um beyond reach" \
      [um [lindex $centre 0]] [um [lindex $centre 1]] [um $worst]]
    lappend centres $centre
    incr added
  }
  puts "placed [llength $centres] spare groups ($grid_groups on the grid, $added more), $spare_cells cells"
  return [llength $centres]
}

proc spare_ties {masters} {
  set pins 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![is_clock_pin $mterm]} { incr pins }
    }
  }
  return [expr {($pins + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
}

proc is_clock_pin {mterm} {
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"}]
}

# Tie each input to a tie cell of the group, at most the fanout limit on
# each, and hang the flops' clock pins on the clock net
proc tie_group {name members clock_net} {
  set ties [lmap inst $members { expr {[[$inst getMaster] getName] eq $::spare_tie ? $inst : [continue]} }]
  set nets {}
  foreach tie $ties {
    set net [odb::dbNet_create [block] [$tie getName]_low]
    [$tie findITerm L_LO] connect $net
    lappend nets $net
  }
  set loads 0
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $::spare_tie} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[is_clock_pin $mterm]} {
        $iterm connect $clock_net
      } else {
        $iterm connect [lindex $nets [expr {$loads / $::spare_tie_fanout}]]
        incr loads
      }
    }
  }
  foreach inst $members {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  }
  foreach net $nets { $net setDoNotTouch 1 }
}

# The clock net of the spare flops: the clock port's net, behind its pad
proc spare_clock_net {} {
  set bterm [[block] findBTerm $::spare_clock_port]
  if {$bterm eq "NULL"} { error "no clock port $::spare_clock_port" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { return [$pin getNet] }
      }
    }
  }
  return $net
}
