# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common setup.tcl]

set def_file [stage_path 4_place def]
if {[info exists ::env(FLOW_CHECK_DEF)]} { set def_file $::env(FLOW_CHECK_DEF) }
puts "checking $level in $def_file"
if {![file exists $def_file]} {
  puts "check layout: FAIL, $def_file is missing"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def_file

set failures 0
proc check {name faults {detail ""}} {
  if {[llength $faults] == 0} {
    puts "check $name: pass $detail"
    return
  }
  incr ::failures
  puts "check $name: FAIL $detail"
  foreach fault [lrange $faults 0 9] { puts "  $fault" }
  if {[llength $faults] > 10} { puts "  ... [llength $faults] in all" }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < [dbu $x1] && [$box xMax] > [dbu $x0] &&
                [$box yMin] < [dbu $y1] && [$box yMax] > [dbu $y0]}]
}

proc inside {box x0 y0 x1 y1} {
  return [expr {[$box xMin] >= [dbu $x0] && [$box xMax] <= [dbu $x1] &&
                [$box yMin] >= [dbu $y0] && [$box yMax] <= [dbu $y1]}]
}

proc is_pad {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match PAD* $type] || $type eq "COVER"}]
}

# Every instance placed
set faults {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend faults "[$inst getName] is not placed" }
}
check placed $faults

# Utilization of the core, the L at the chip level, as the project counts it
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[is_pad $inst]} continue
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set faults {}
if {$utilization > $max_utilization} {
  lappend faults [format "%.1f%% is over the %.0f%% allowed" $utilization $max_utilization]
}
check utilization $faults [format "(%.1f%% of %.0f um2: cells %.0f, macros %.0f)" \
  $utilization $core_area $cell_area $macro_area]

# Signals on Metal1 to Metal5
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set faults {}
lassign [split $signal_layers -] low high
foreach layer [list $low $high] {
  if {$layer ni $allowed} { lappend faults "the flow routes signals on $layer" }
}
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} { lappend faults "port [$bterm getName] is on $layer" }
    }
  }
}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $allowed} { lappend faults "net [$net getName] has wire on $layer" }
  }
}
check signal_layers $faults "($signal_layers)"

# Scan: no plain flop is left, and every scan flop hears the scan enable
proc core_net_of_port {port} {
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[is_pad [$iterm getInst]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { return [$pin getNet] }
      }
    }
  }
  return $net
}
# The net that a net is buffered from, through buffers and inverters, and
# whether it comes inverted
proc source_net {net} {
  set inverted 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inverted]
}
set scan_enable [core_net_of_port scan_en]
set faults {}
set scan_flops 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $name]} { lappend faults "[$inst getName] is a plain $name" }
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  if {[regexp {^sg13g2_sdf} $name]} {
    incr scan_flops
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq "NULL"} {
      lappend faults "[$inst getName] has no scan enable"
      continue
    }
    lassign [source_net [$sce getNet]] source inverted
    if {[$source getName] ne [$scan_enable getName] || $inverted} {
      lappend faults "[$inst getName] has its scan enable off [$scan_enable getName]"
    }
  }
}
if {$scan_flops == 0} { lappend faults "no scan flop" }
check scan_flops $faults "($scan_flops scan flops)"

# Spare groups: each one whole, clear of the keep-outs, and one within
# reach of every logic cell
set wanted [dict create]
foreach {master count} $spare_group { dict set wanted $master $count }
set groups [dict create]
set logic {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_pad $inst] || [$master getType] ne "CORE"} continue
  if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} {
    dict lappend groups $group $inst
  } else {
    lappend logic $inst
  }
}
set faults {}
set spare_boxes {}
foreach blockage [[block] getBlockages] { lappend spare_boxes [$blockage getBBox] }
set spare_keep_outs {}
foreach box $spare_boxes {
  lappend spare_keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set level_keep_outs {}
if {[info commands level_spare_keep_outs] ne ""} { set level_keep_outs [level_spare_keep_outs] }
set spare_keep_outs [concat $spare_keep_outs $level_keep_outs]
set centres {}
set spare_cells 0
dict for {group members} $groups {
  set counts [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {$master ne $spare_tie} { dict incr counts $master }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    foreach area $spare_keep_outs {
      if {[overlaps $box {*}$area]} { lappend faults "[$inst getName] is in the keep-out ($area)" }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} &&
          [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
  if {[lsort -stride 2 $counts] ne [lsort -stride 2 $wanted]} {
    lappend faults "group $group holds [lsort -stride 2 $counts]"
  }
  lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  incr spare_cells [llength $members]
}
if {[dict size $groups] == 0} { lappend faults "no spare group" }
# Cells in the level's keep-outs, the bank channels, have a reach of their
# own, from the groups at the channels' ends
set worst 0.0
set worst_cell ""
set worst_kept 0.0
foreach inst $logic {
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  set reach $spare_reach
  foreach area $level_keep_outs {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set reach $spare_channel_reach }
  }
  if {$reach == $spare_reach} {
    set worst [expr {max($worst, $nearest)}]
  } else {
    set worst_kept [expr {max($worst_kept, $nearest)}]
  }
  if {$nearest > $reach && [llength $centres]} {
    lappend faults [format "%s is %.0f um from the nearest spare group, over %.0f um" [$inst getName] $nearest $reach]
  }
}
check spare_cells $faults [format "(%d groups, %d cells, %.2f%% of %d logic cells, farthest logic cell %.0f um from a group, %.0f um in the channels)" \
  [dict size $groups] $spare_cells [expr {100.0 * $spare_cells / max(1, [llength $logic])}] [llength $logic] $worst $worst_kept]

# Standard cells stay out of each macro's halo
proc check_halos {halo} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_pad $inst]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[overlaps $box [expr {[um [$mbox xMin]] - $halo}] [expr {[um [$mbox yMin]] - $halo}] \
                         [expr {[um [$mbox xMax]] + $halo}] [expr {[um [$mbox yMax]] + $halo}]]} {
        lappend faults "[$inst getName] is within $halo um of [$macro getName]"
        break
      }
    }
  }
  check macro_keep_outs $faults "($halo um)"
}

proc check_orient {inst wanted} {
  if {[$inst getOrient] ne $wanted} {
    return [list "[$inst getName] is [$inst getOrient], not $wanted"]
  }
  return {}
}

if {$flow_top eq "dpp_shaper"} {
  source $repo_dir/scripts/check_floorplan_block.tcl
} else {
  source $repo_dir/scripts/check_floorplan_chip.tcl
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
