# Flat timing across the levels

proc say {text} { puts "flat: $text" }

proc give_up {text} {
  say "ERROR $text"
  say "FAIL (the check could not run)"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  give_up "$name is not set"
}

set top [setting FLAT_TOP]
set block [setting FLAT_BLOCK]
set netlists [setting FLAT_NETLISTS]
set libs [setting FLAT_LIBS]
set sdcs [setting FLAT_SDC]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_spef [setting FLAT_TOP_SPEF none]
set block_spef [setting FLAT_BLOCK_SPEF none]
set clocks [setting FLAT_CLOCKS propagated]
set worst_count [setting FLAT_PATHS 3]
set parasitics [setting FLAT_PARASITICS extracted]

foreach file [concat $netlists $libs $sdcs] {
  if {![file exists $file]} { give_up "$file is missing" }
}
foreach spef [list $top_spef $block_spef] {
  if {$spef eq "none" && $parasitics eq "extracted"} { give_up "both levels' extracted parasitics are needed" }
  if {$spef ne "none" && ![file exists $spef]} { give_up "$spef is missing" }
}
say "$top with $block inside, mode $mode, corner $corner"

# Read the cells and both levels' netlists, and link the top
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { give_up "read_liberty $lib: $message" }
}
foreach netlist $netlists {
  say "reading $netlist"
  if {[catch {read_verilog $netlist} message]} { give_up "read_verilog $netlist: $message" }
}
if {[catch {link_design $top} message] || $message == 0} { give_up "link_design $top failed: $message" }

# Every instance of the block must be its netlist, not a timing model
set instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $block} { lappend instances $cell }
}
if {![llength $instances]} { give_up "$top has no instance of $block" }
foreach cell $instances {
  if {![get_property $cell is_hierarchical]} {
    give_up "[get_full_name $cell] is linked to a library cell, not to the netlist of $block"
  }
  say "instance [get_full_name $cell] of $block"
}
say "[llength [get_cells -hierarchical *]] instances in all"

# Parasitics: the top's, then the block's for each instance
if {$top_spef ne "none"} {
  say "reading $top_spef"
  if {[catch {read_spef $top_spef} message]} { give_up "read_spef $top_spef: $message" }
}
if {$block_spef ne "none"} {
  foreach cell $instances {
    say "reading $block_spef for [get_full_name $cell]"
    if {[catch {read_spef -path [get_full_name $cell] $block_spef} message]} {
      give_up "read_spef -path [get_full_name $cell] $block_spef: $message"
    }
  }
}
if {$top_spef eq "none" && $block_spef eq "none"} {
  say "note: no parasitics were read, so wires have no delay"
}

# Constraints of the mode, then 5% OCV on cells and nets
foreach sdc $sdcs {
  say "reading $sdc"
  if {[catch {read_sdc $sdc} message]} { give_up "read_sdc $sdc: $message" }
}
if {![llength [all_clocks]]} { give_up "the constraints of mode $mode define no clock" }
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  say "note: clocks are ideal"
}

# Parasitics must cover every driver that has a load once they are read
proc loads_of {name} {
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} { return 0 }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { incr count }
  }
  return $count
}

if {$top_spef ne "none" || $block_spef ne "none"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unloaded 0
  set ports 0
  set missed {}
  foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {![loads_of $name]} {
      incr unloaded
    } elseif {[string first / $name] < 0} {
      # A port of the top sits on its pad's bond pad, so its net has no wire to extract
      incr ports
    } else {
      lappend missed $name
    }
  }
  say "parasitics: [llength $missed] loaded drivers without, $unloaded drivers without a load left aside"
  if {$ports} { say "note: $ports ports of the top without parasitics, since they have no wire" }
  if {[llength $missed]} {
    foreach name [lrange $missed 0 9] { say "  no parasitics: $name" }
    give_up "[llength $missed] loaded drivers have no parasitics"
  }
}

# Setup and hold
set failed 0
foreach {check path_delay} {setup max hold min} {
  set worst [worst_slack -$path_delay]
  if {$worst > 1e29} { give_up "no constrained $check path in mode $mode" }
  set negative [total_negative_slack -$path_delay]
  # A latch that borrows time ends at a slack of exactly zero, which meets its check
  set violators 0
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0] {
    if {[get_property $end slack] < 0} { incr violators }
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "ok"}]
  set worst_end [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 1] 0]
  say [format "%-4s %s %s %s: worst %.3f ns at %s, total negative %.3f ns, %d endpoints negative" \
    $verdict $mode $corner $check $worst [get_full_name [get_property $worst_end endpoint]] $negative $violators]
  if {$worst < 0} {
    incr failed

    # Name the worst paths before any report, because a report frees the path ends found so far
    foreach end [lrange [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count $worst_count \
      -slack_max 0] 0 [expr {$worst_count - 1}]] {
      set slack [get_property $end slack]
      if {$slack >= 0} continue
      say [format "FAIL %s %s %s path: %.3f ns from %s to %s" $mode $corner $check $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    # Report the worst endpoints and paths of each group
    report_checks -path_delay $path_delay -group_path_count $worst_count -format end -slack_max 0 -sort_by_slack
    report_checks -path_delay $path_delay -group_path_count $worst_count -slack_max 0 -sort_by_slack \
      -fields {slew cap input_pins} -digits 3
  }
}

if {$failed} {
  say "FAIL $mode $corner has negative slack"
  exit 1
}
say "PASS $mode $corner"
exit 0
