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

if {$level eq "dpp_shaper"} {
  source $repo_dir/scripts/check_floorplan_block.tcl
} else {
  source $repo_dir/scripts/check_floorplan_chip.tcl
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
