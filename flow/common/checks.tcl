# Placement checks

# Read an SDC and list every query in it that matched nothing
proc read_sdc_checked {file} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach cmd $queries {
    rename ::$cmd ::checked_$cmd
    proc ::$cmd {args} [format {
      set result [::checked_%1$s {*}$args]
      if {[llength $result] == 0} { lappend ::sdc_unmatched [concat %1$s $args] }
      return $result
    } $cmd]
  }
  set failed [catch {read_sdc $file} message]
  foreach cmd $queries {
    rename ::$cmd {}
    rename ::checked_$cmd ::$cmd
  }
  if {$failed} { error $message }
  return $::sdc_unmatched
}

proc check_result {name faults} {
  if {[llength $faults] == 0} {
    puts "check $name: pass"
    return 0
  }
  puts "check $name: FAIL, [llength $faults] found"
  foreach fault [lrange $faults 0 19] { puts "  $fault" }
  if {[llength $faults] > 20} { puts "  ..." }
  return 1
}

proc check_constraints_match {} {
  return [check_result constraints_match $::sdc_unmatched]
}

# An endpoint that check_setup reports counts as constrained only if a
# set_max_delay times a path to it, as for a synchronizer's first stage
proc check_endpoints_constrained {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set faults {}
  set bounded 0
  foreach line [split $report \n] {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    set pins [get_pins -quiet $name]
    if {$pins eq ""} { set pins [get_ports -quiet $name] }
    set timed 0
    if {$pins ne ""} {
      foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1] {
        if {[get_property $path slack] < 1e20} { set timed 1 }
      }
    }
    if {$timed} { incr bounded } else { lappend faults $name }
  }
  if {$faults eq {} && $bounded == 0 && [string trim $report] ne ""} { lappend faults [string trim $report] }
  if {$bounded} { puts "  $bounded endpoints are bounded by set_max_delay alone" }
  return [check_result endpoints_constrained $faults]
}

# Each block and pad placed and fixed, on the grid, in an orientation that
# its symmetry allows, inside the die and over no other block
proc check_macros_legal {{keep_out {}}} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [[block] getDieArea]
  set core [[block] getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set is_pad [string match PAD* [$master getType]]
    if {!([$master isBlock] || $is_pad)} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    set orient [$inst getOrient]
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    if {!$is_pad && $orient ni $allowed} { lappend faults "$name is $orient, its symmetry allows $allowed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    if {[$master isBlock]} {
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
      }
      foreach area $keep_out {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < [dbu $x1] && [$box xMax] > [dbu $x0] &&
            [$box yMin] < [dbu $y1] && [$box yMax] > [dbu $y0]} {
          lappend faults "$name enters the keep-out $area"
        }
      }
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
          [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  return [check_result macros_legal $faults]
}

# Every supply pin on a supply net, and each supply net one connected grid
proc check_supplies_connected {nets} {
  set faults {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "$net grid: $message"
    }
  }
  return [check_result supplies_connected $faults]
}
