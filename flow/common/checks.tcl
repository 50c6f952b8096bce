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

# Trace every scan chain from its input port, through buffers, lockup
# latches and blocks, to its output port, and hold it to the chain list:
# the same flops in the same order, every scan flop in one chain, the
# chains within the balance, a lockup latch with its reset tied high at
# every change of clock tree and only there, and no chain ending on a
# synchronizer's first stage. Needs nets.tcl.
proc scan_domain_of {inst clock_pin} {
  set source [clock_source [$inst findITerm $clock_pin]]
  foreach {domain port} $::scan_domains {
    if {[lindex $source 0] eq $port} { return $domain }
  }
  return "?"
}

proc check_scan_chains {chains list_file balance sync_patterns blocks} {
  set faults {}
  if {![file exists $list_file]} {
    return [check_result scan_chains [list "$list_file is missing"]]
  }
  set listed [dict create]
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain position name domain]} {
      dict lappend listed $chain $name
    }
  }
  close $channel
  set test_net ""
  if {$::scan_test_port ne ""} { set test_net [core_net_of_port $::scan_test_port] }

  set seen [dict create]
  set lengths {}
  set lockup_count 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set spec [lindex $chains $chain]
    set out_net [[[block] findBTerm [dict get $spec out]] getNet]
    set net [core_net_of_port [dict get $spec in]]
    set traced {}
    set previous_domain ""
    set previous_name ""
    set latched 0
    set ended 0
    for {set steps 0} {$steps < 200000 && !$ended} {incr steps} {
      # Gather the chain pins behind this net, its buffers and its pairs of
      # inverters, which repairs may put in
      set found {}
      set queue [list [list $net 0]]
      while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item here inverted
        if {$here eq $out_net} { lappend found [list end $here $inverted] }
        foreach iterm [$here getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
          if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
          } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend found [list lockup $inst $inverted]
          } elseif {[dict exists $blocks $master] && $pin eq [dict get $blocks $master in]} {
            lappend found [list block $inst $inverted]
          } elseif {$pin eq "A1" && [$inst findITerm S] ne "NULL" && [unbuffered [[$inst findITerm S] getNet]] eq $test_net} {
            lappend found [list mux $inst $inverted]
          } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
            set flip [expr {$kind eq "inv" ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
              if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] $flip]
              }
            }
          } elseif {[is_pad $inst] && [[$inst findITerm pad] getNet] eq $out_net} {
            lappend found [list end $inst $inverted]
          }
        }
      }
      if {[llength $found] != 1} {
        lappend faults "chain $chain: [llength $found] chain pins after [expr {$previous_name eq {} ? [dict get $spec in] : $previous_name}]"
        break
      }
      lassign [lindex $found 0] kind inst inverted
      if {$inverted} {
        lappend faults "chain $chain: the bit arrives inverted after [expr {$previous_name eq {} ? [dict get $spec in] : $previous_name}]"
      }
      switch $kind {
        end {
          set ended 1
        }
        mux {
          set net [[$inst findITerm X] getNet]
        }
        lockup {
          if {$latched} { lappend faults "chain $chain: two lockup latches in a row at [$inst getName]" }
          set latched 1
          incr lockup_count
          set reset [[$inst findITerm RESET_B] getNet]
          set tie [expr {$reset eq "NULL" ? "" : [driver_of $reset]}]
          if {$tie eq "" || ![string match sg13g2_tiehi* [[[$tie getInst] getMaster] getName]]} {
            lappend faults "chain $chain: [$inst getName] has its reset not tied high"
          }
          set net [[$inst findITerm Q] getNet]
        }
        default {
          set name [$inst getName]
          if {[dict exists $seen $name]} {
            lappend faults "chain $chain: $name is also in chain [dict get $seen $name]"
            break
          }
          dict set seen $name $chain
          if {$kind eq "block"} {
            set master [[$inst getMaster] getName]
            set domain [scan_domain_of $inst [dict get $blocks $master clock]]
            set net [[$inst findITerm [dict get $blocks $master out]] getNet]
          } else {
            set domain [scan_domain_of $inst CLK]
            set net [[$inst findITerm Q] getNet]
          }
          if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
            lappend faults "chain $chain: $previous_name ($previous_domain) to $name ($domain) has no lockup latch"
          }
          if {$previous_domain ne "" && $domain eq $previous_domain && $latched} {
            lappend faults "chain $chain: a lockup latch between $previous_name and $name of one tree"
          }
          set latched 0
          lappend traced [list $kind $name]
          set previous_domain $domain
          set previous_name $name
        }
      }
      if {$net eq "NULL"} {
        lappend faults "chain $chain: open after $previous_name"
        break
      }
    }
    if {!$ended} {
      lappend faults "chain $chain: does not reach [dict get $spec out]"
      lappend lengths 0
      continue
    }
    foreach pattern $sync_patterns {
      if {[string match $pattern $previous_name]} {
        lappend faults "chain $chain: ends on the synchronizer stage $previous_name"
      }
    }

    # Compare with the list, a block's flops counted behind its name
    set expected {}
    foreach item $traced {
      lassign $item kind name
      if {$kind eq "flop"} { lappend expected [string map {\\ {}} $name]; continue }
      set master [[[[block] findInst $name] getMaster] getName]
      set block_channel [open [dict get $blocks $master chains]]
      foreach line [split [read $block_channel] \n] {
        if {[regexp {^\s*\d+\s+\d+\s+(\S+)} $line -> flop]} { lappend expected [string map {\\ {}} $name]/$flop }
      }
      close $block_channel
    }
    set written [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : {}}]
    if {$written ne $expected} {
      set index 0
      while {[lindex $written $index] eq [lindex $expected $index]} { incr index }
      lappend faults "chain $chain: the list differs from the netlist at position $index ([lindex $written $index] listed, [lindex $expected $index] wired)"
    }
    lappend lengths [llength $expected]
  }

  # Every scan flop in a chain, and the chains balanced
  foreach inst [[block] getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]]} continue
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      lappend faults "[$inst getName] is in no chain"
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || $longest - $shortest > $balance * $longest} {
    lappend faults "chains of $shortest to $longest flops are not within [expr {100 * $balance}]%"
  }
  puts "  chains of [join $lengths {, }] flops, [dict size $seen] elements, $lockup_count lockup latches"
  return [check_result scan_chains $faults]
}

# Markers in a report in the router's DRC form
proc count_markers {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
