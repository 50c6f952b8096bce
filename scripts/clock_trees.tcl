# Clock trees and worst paths of a level

proc say {text} { puts "trees: $text" }

proc give_up {text} {
  say "ERROR $text"
  say "FAIL (the record could not be made)"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  give_up "$name is not set"
}

proc optional_setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

set level [setting TREES_LEVEL]
set mode [setting TREES_MODE]
set corner [setting TREES_CORNER]
set def [setting TREES_DEF]
set lefs [setting TREES_LEFS]
set libs [setting TREES_LIBS]
set spef [setting TREES_SPEF]
set sdc [setting TREES_SDC]
set out_file [setting TREES_OUT]
set path_count [setting TREES_PATHS 10]
set memory_pattern [setting TREES_MEMORIES RM_IHPSG13_*]
set pad_pattern [setting TREES_PADS sg13g2_IOPad*]
set gate_pattern [setting TREES_GATES sg13g2_*lgcp*]
set mux_pattern [setting TREES_MUXES sg13g2_mux2_*]
set buffer_pattern [setting TREES_BUFFERS {sg13g2_buf_* sg13g2_dlygate*}]
set inverter_pattern [setting TREES_INVERTERS sg13g2_inv_*]
# Registers clocked apart on purpose, as sign-off lists them: recorded on
# their own and left out of the spread
set offset_patterns [optional_setting TREES_OFFSETS]
# Root buffers of branches built after the tree, whose sinks lead or lag
# the tree's on purpose: recorded per branch and apart from the spread that
# the tree balances
set branch_patterns [optional_setting TREES_BRANCHES]

# Drop the last record first, so that a failed session leaves none behind
file delete -force $out_file $out_file.paths.json
foreach file [concat $def $lefs $libs $spef $sdc] {
  if {![file exists $file]} { give_up "$file is missing" }
}
set out [open $out_file.new w]
proc record {args} { puts $::out [join $args \t] }
record session $level $mode $corner $def $spef $sdc

# Read the layout at one corner only
# With several corners in one session a clock defined on a pin takes its latency from a mix of them.
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { give_up "read_liberty $lib: $message" }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} { give_up "read_lef $lef: $message" }
}
# Read the DEF, since the viewer can't read the router's newer database
say "reading $def"
if {[catch {read_def $def} message]} { give_up "read_def $def: $message" }

# Find the branch roots before the long reads, so that a wrong pattern stops early
set branch_roots {}
foreach pattern $branch_patterns {
  set found [lmap cell [get_cells -quiet $pattern] { get_full_name $cell }]
  if {![llength $found]} { give_up "branch pattern $pattern matches no instance" }
  lappend branch_roots {*}$found
}
set branch_roots [lsort -unique $branch_roots]
if {[llength $branch_roots]} { say "[llength $branch_roots] branch roots: [join $branch_roots {, }]" }
say "reading $spef"
if {[catch {read_spef $spef} message]} { give_up "read_spef $spef: $message" }
# The shaper's SDC picks its mode by this variable
set ::env(SIGNOFF_MODE) $mode
say "reading $sdc in mode $mode"
if {[catch {read_sdc $sdc} message]} { give_up "read_sdc $sdc: $message" }
if {![llength [all_clocks]]} { give_up "$sdc defines no clock" }
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# Unannotated nets with loads would leave wires without delay
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "report_parasitic_annotation printed no count"
}
say "$unannotated drivers without parasitics, most of them without loads"
record annotation $unannotated

# The top's ports show as pins without an instance in a flat layout
proc is_port {pin} { return [expr {[string first / [get_full_name $pin]] < 0}] }
proc cell_of {pin} { return [get_cells -of_objects $pin] }
proc ref_of {pin} { return [get_property [cell_of $pin] ref_name] }
set liberty_refs [dict create]
proc has_liberty {ref} {
  if {![dict exists $::liberty_refs $ref]} {
    dict set ::liberty_refs $ref [llength [get_lib_cells -quiet */$ref]]
  }
  return [dict get $::liberty_refs $ref]
}
proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc has_clock {pin clock} {
  foreach found [get_property $pin clocks] {
    if {[get_name $found] eq $clock} { return 1 }
  }
  return 0
}
proc outputs_of {cell} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} { lappend found $pin }
  }
  return $found
}

# Trace back from a pin through buffers to the pad that drives it
proc pad_behind {pin} {
  for {set step 0} {$step < 50} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    set driver ""
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "output" && ![is_port $load]} { set driver $load }
    }
    if {$driver eq ""} { return "" }
    set ref [ref_of $driver]
    if {[matches $::pad_pattern $ref]} { return [get_full_name [cell_of $driver]] }
    if {![matches [concat $::buffer_pattern $::inverter_pattern] $ref]} { return "" }
    foreach input [get_pins -quiet -of_objects [cell_of $driver]] {
      if {[get_property $input direction] eq "input"} { set pin $input }
    }
  }
  return ""
}

# Walk a clock's tree from its source net: pads, buffers, inverters, gates
# and muxes that pass the clock in this mode, down to the clock pins of
# registers, latches, memories and blocks
proc walk_tree {clock start_nets} {
  set tree [dict create pad "" root "" sinks {} gates {} muxes {} buffers 0 inverters 0 other 0]
  set frontier [lmap net $start_nets { list $net 0 0 }]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net depth inverted
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [is_port $pin]} continue
        set cell [cell_of $pin]
        set ref [get_property $cell ref_name]
        # Bond pads have no timing view
        if {![has_liberty $ref]} continue
        set port [get_property $pin lib_pin_name]
        if {[matches $::pad_pattern $ref]} {
          dict set tree pad [get_full_name $cell]
          foreach output [outputs_of $cell] {
            dict set tree root [get_full_name [get_nets -of_objects $output]]
            lappend next [list [get_nets -of_objects $output] 0 $inverted]
          }
          continue
        }
        if {![has_clock $pin $clock]} continue
        if {[matches $::gate_pattern $ref]} {
          if {![get_property $pin is_clock]} { dict incr tree other; continue }
          dict lappend tree gates [list [get_full_name $cell] $ref]
          foreach output [outputs_of $cell] { lappend next [list [get_nets -of_objects $output] [expr {$depth + 1}] $inverted] }
          continue
        }
        if {[matches $::mux_pattern $ref]} {
          foreach output [outputs_of $cell] {
            if {[has_clock $output $clock]} {
              dict lappend tree muxes [list [get_full_name $cell] $ref $port]
              lappend next [list [get_nets -of_objects $output] [expr {$depth + 1}] $inverted]
            } else {
              dict incr tree other
            }
          }
          continue
        }
        set is_buffer [matches $::buffer_pattern $ref]
        set is_inverter [matches $::inverter_pattern $ref]
        if {$is_buffer || $is_inverter} {
          dict incr tree [expr {$is_buffer ? "buffers" : "inverters"}]
          foreach output [outputs_of $cell] {
            lappend next [list [get_nets -of_objects $output] [expr {$depth + 1}] [expr {$inverted ^ $is_inverter}]]
          }
          continue
        }
        if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
          if {[matches $::memory_pattern $ref]} {
            set kind memory
          } elseif {![string match sg13g2_* $ref]} {
            set kind block
          } elseif {[string match GATE* $port]} {
            set kind latch
          } else {
            set kind flop
          }
          dict lappend tree sinks [list $pin $kind $depth $inverted]
        } else {
          dict incr tree other
        }
      }
    }
    set frontier $next
  }
  return $tree
}

# Latency of the clock's rising edge at a sink: a rise arrival behind an
# even count of inverters, a fall arrival behind an odd one
proc sink_latency {pin inverted side} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  return [get_property $pin arrival_${side}_$edge]
}

# Cells that carry a clock down to a pin, from its pad or source on, each
# with the latency at its output for the edge that reaches the pin
proc cells_above {pin clock inverted} {
  set chain {}
  set edge [expr {$inverted ? "fall" : "rise"}]
  for {set step 0} {$step < 50} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output" && ![is_port $other]} { set driver $other }
    }
    if {$driver eq ""} break
    set cell [cell_of $driver]
    set ref [get_property $cell ref_name]
    set chain [linsert $chain 0 "[get_full_name $cell]:$ref:[fmt [get_property $driver arrival_max_$edge]]"]
    if {[matches $::pad_pattern $ref]} break
    if {[matches $::inverter_pattern $ref]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set pin ""
    foreach input [get_pins -quiet -of_objects $cell] {
      if {[get_property $input direction] ne "input" || ![has_clock $input $clock]} continue
      if {[matches $::gate_pattern $ref] && ![get_property $input is_clock]} continue
      set pin $input
    }
    if {$pin eq ""} break
  }
  return $chain
}

# A report's text, kept beside the record as well
set reports_file $out_file.reports
close [open $reports_file w]
proc report_text {label args} {
  set scratch $::out_file.scratch
  {*}$args > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  set channel [open $::reports_file a]
  puts $channel "== $label: [lindex $args 0]\n$text"
  close $channel
  return $text
}

proc fmt {value} { return [format %.3f $value] }

# The timer's skew of every clock, for setup and hold; report_clock_skew
# is run for all clocks at once, because its -clock option fails here
set skews [dict create]
foreach side {setup hold} {
  set clock ""
  foreach line [split [report_text all report_clock_skew -$side -digits 3] \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {$clock eq ""} continue
    if {[regexp "^\\s*(\[-0-9.\]+) $side skew" $line -> value]} { dict set skews $side $clock $value }
    if {[string match "*No launch/capture paths found*" $line]} { dict set skews $side $clock none }
  }
}

# Clock trees
set branch_clocks [dict create]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set object [get_clocks $clock]
  set sources [get_property $object sources]
  if {![llength $sources]} { give_up "clock $clock has no source" }
  set source_names [lmap source $sources { get_full_name $source }]
  set start_nets {}
  set pad ""
  set root ""
  set source_sinks {}
  foreach source $sources {
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      # A port's net carries the port's name in the layout
      set net [get_nets -quiet [get_full_name $source]]
      if {![llength $net]} { give_up "clock $clock: no net named after port [get_full_name $source]" }
      lappend start_nets $net
    } else {
      # A clock defined on a pin: the pin is its tree, and its pad lies behind it
      set pad [pad_behind $source]
      set root [get_full_name $source]
      lappend source_sinks $source
    }
  }
  set tree [walk_tree $clock $start_nets]
  if {[dict get $tree pad] eq ""} { dict set tree pad $pad }
  if {[dict get $tree root] eq ""} { dict set tree root $root }
  # A block's clock port has no pad, and its tree starts on the port's net
  if {[dict get $tree root] eq ""} { dict set tree root [join [lmap net $start_nets { get_full_name $net }] ,] }
  if {[dict get $tree pad] eq ""} { dict set tree pad none }
  foreach source $source_sinks {
    set kind [expr {[string match GATE* [get_property $source lib_pin_name]] ? "latch" : "flop"}]
    dict lappend tree sinks [list $source $kind 0 0]
  }
  set sinks [dict get $tree sinks]
  if {![llength $sinks]} { give_up "clock $clock reaches no sink" }

  set counts [dict create flop 0 latch 0 memory 0 block 0]
  set level_min 1000
  set level_max 0
  set early 1e30
  set late -1e30
  set late_low 1e30
  set register_early 1e30
  set register_late -1e30
  set sink_info [dict create]
  foreach sink $sinks {
    lassign $sink pin kind depth inverted
    dict incr counts $kind
    set level_min [expr {min($level_min, $depth)}]
    set level_max [expr {max($level_max, $depth)}]
    set min_arrival [sink_latency $pin $inverted min]
    set max_arrival [sink_latency $pin $inverted max]
    if {$min_arrival eq "" || $max_arrival eq ""} { give_up "$clock: no arrival at [get_full_name $pin]" }
    set early [expr {min($early, $min_arrival)}]
    set late [expr {max($late, $max_arrival)}]
    if {$kind ne "block" && [matches $offset_patterns [get_full_name [cell_of $pin]]]} {
      record offset $clock [get_full_name $pin] [fmt $min_arrival] [fmt $max_arrival]
    } elseif {$kind ne "block"} {
      dict set sink_info [get_full_name $pin] [list $pin $kind $max_arrival $inverted]
      set late_low [expr {min($late_low, $max_arrival)}]
      set register_early [expr {min($register_early, $min_arrival)}]
      set register_late [expr {max($register_late, $max_arrival)}]
    } else {
      record block $clock [get_full_name $pin] [fmt $min_arrival] [fmt $max_arrival]
    }
  }
  if {$register_late < 0} { give_up "clock $clock reaches blocks alone" }
  record clock $clock [join $source_names ,] [dict get $tree pad] [dict get $tree root] [llength $sinks] \
    [dict get $counts flop] [dict get $counts latch] [dict get $counts memory] [dict get $counts block] \
    [dict get $tree other] [dict get $tree buffers] [dict get $tree inverters] [llength [dict get $tree gates]] \
    [llength [dict get $tree muxes]] $level_min $level_max [fmt $early] [fmt $late] [fmt [expr {$register_late - $late_low}]] \
    [fmt $register_early] [fmt $register_late]
  foreach gate [dict get $tree gates] { record gate $clock {*}$gate }
  foreach mux [dict get $tree muxes] { record mux $clock {*}$mux }
  say [format "%-10s pad %s, %d sinks, %d buffers, %d inverters, %d gates, %d muxes, levels %d to %d, latency %.3f to %.3f ns" \
    $clock [dict get $tree pad] [llength $sinks] [dict get $tree buffers] [dict get $tree inverters] \
    [llength [dict get $tree gates]] [llength [dict get $tree muxes]] $level_min $level_max $early $late]

  # Branches after the tree: each memory's lead over its registers
  set branch_pins [dict create]
  foreach root $branch_roots {
    set root_cell [get_cells $root]
    set input ""
    foreach pin [get_pins -of_objects $root_cell] {
      if {[get_property $pin direction] eq "input"} { set input $pin }
    }
    if {$input eq "" || ![has_clock $input $clock]} continue
    dict set branch_clocks $root $clock
    set branch [walk_tree $clock [lmap output [outputs_of $root_cell] { get_nets -of_objects $output }]]
    set memory_pin ""
    set registers 0
    set register_low 1e30
    set register_high -1e30
    foreach sink [dict get $branch sinks] {
      set name [get_full_name [lindex $sink 0]]
      if {![dict exists $sink_info $name]} { give_up "branch $root: $name is no register or memory sink of $clock" }
      lassign [dict get $sink_info $name] - branch_kind arrival
      dict set branch_pins $name $root
      if {$branch_kind eq "memory"} {
        if {$memory_pin ne ""} { give_up "branch $root reaches two memories, $memory_pin and $name" }
        set memory_pin $name
        set memory_late $arrival
      } else {
        incr registers
        set register_low [expr {min($register_low, $arrival)}]
        set register_high [expr {max($register_high, $arrival)}]
      }
    }
    if {$memory_pin eq ""} { give_up "branch $root reaches no memory" }
    if {!$registers} { give_up "branch $root reaches no register" }
    set lead [expr {$register_low - $memory_late}]
    record branch $clock $root [get_full_name [get_nets -of_objects $input]] $memory_pin [fmt $memory_late] \
      $registers [fmt $register_low] [fmt $register_high] [fmt $lead]
    say [format "%-10s branch %s: memory %s at %.3f ns, %d registers at %.3f to %.3f ns, lead %.3f ns" \
      $clock $root $memory_pin $memory_late $registers $register_low $register_high $lead]
  }

  # Spread of the sinks that the tree balances, without the branches
  if {[dict size $branch_pins]} {
    set balanced 0
    set balanced_low {1e30}
    set balanced_high {-1e30}
    dict for {name info} $sink_info {
      if {[dict exists $branch_pins $name]} continue
      set arrival [lindex $info 2]
      incr balanced
      if {$arrival < [lindex $balanced_low 0]} { set balanced_low [linsert $info 0 $arrival] }
      if {$arrival > [lindex $balanced_high 0]} { set balanced_high [linsert $info 0 $arrival] }
    }
    if {!$balanced} { give_up "clock $clock: every sink lies on a branch" }
    set spread [expr {[lindex $balanced_high 0] - [lindex $balanced_low 0]}]
    record balanced $clock $balanced [fmt [lindex $balanced_low 0]] [fmt [lindex $balanced_high 0]] [fmt $spread] \
      [get_full_name [lindex $balanced_low 1]] [get_full_name [lindex $balanced_high 1]]
    foreach end {earliest latest} found [list $balanced_low $balanced_high] {
      lassign $found arrival end_pin - - end_inverted
      record balanced_end $clock $end [get_full_name $end_pin] [fmt $arrival] \
        [join [cells_above $end_pin $clock $end_inverted] ,]
    }
    say [format "%-10s %d sinks off the branches, latency %.3f to %.3f ns, spread %.3f ns" $clock $balanced \
      [lindex $balanced_low 0] [lindex $balanced_high 0] $spread]
  }

  # The timer's own latency and skew reports
  set latency [report_text $clock report_clock_latency -clock $object -digits 3]
  set low ""
  set skew ""
  set section 0
  foreach line [split $latency \n] {
    if {[string match "rise -> rise*" [string trim $line]]} { set section 1 }
    if {!$section} continue
    if {$low eq "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} continue
    if {$low ne "" && [regexp {^\s*([-0-9.]+) skew$} $line -> skew]} break
  }
  if {$skew eq ""} {
    puts $latency
    give_up "report_clock_latency -clock $clock has no rise -> rise latency and skew"
  }
  record latency $clock $low $high $skew
  foreach side {setup hold} {
    if {![dict exists $skews $side $clock]} { give_up "report_clock_skew -$side has no section for $clock" }
    record skew $clock $side [dict get $skews $side $clock]
  }
}

foreach root $branch_roots {
  if {![dict exists $branch_clocks $root]} { give_up "branch root $root carries no clock" }
}

# Memories: the skew from each clock pin to the registers its read data reaches
set check [expr {$corner eq "fast" ? "min" : "max"}]
set memories {}
foreach cell [get_cells -quiet *] {
  if {[string match $memory_pattern [get_property $cell ref_name]]} { lappend memories $cell }
}
foreach memory [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $memories] {
  set name [get_full_name $memory]
  # The functional clock pin, the one that the tree reaches; the BIST clock pin is tied
  set clock_pin ""
  foreach pin [get_pins -of_objects $memory] {
    if {[string match *_CLK [get_property $pin lib_pin_name]] && [llength [get_property $pin clocks]]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} { give_up "$name has no clock pin" }
  set memory_late [sink_latency $clock_pin 0 max]
  set memory_early [sink_latency $clock_pin 0 min]
  # Take every path end's pin and slack before any other query, which
  # would free the path ends
  set found {}
  foreach end [find_timing_paths -from $memory -path_delay $check -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
  }
  set registers 0
  set skew_low 1e30
  set skew_high -1e30
  set worst 1e30
  set worst_end ""
  foreach item $found {
    lassign $item endpoint slack
    set register [get_cells -of_objects [get_pins $endpoint]]
    set register_clock ""
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_register_clock]} { set register_clock $pin }
    }
    if {$register_clock eq ""} continue
    incr registers
    set skew [expr {[sink_latency $register_clock 0 max] - $memory_late}]
    set skew_low [expr {min($skew_low, $skew)}]
    set skew_high [expr {max($skew_high, $skew)}]
    if {$slack < $worst} { set worst $slack; set worst_end $endpoint }
  }
  # The memory's own inputs, whose hold the flow pads with its margin
  set inputs_worst 1e30
  foreach end [find_timing_paths -to $memory -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
    set inputs_worst [expr {min($inputs_worst, [$end slack] * 1e9)}]
  }
  if {!$registers} { give_up "the read data of $name reaches no register" }
  record memory $name [get_property $memory ref_name] [fmt $memory_early] [fmt $memory_late] $registers \
    [fmt $skew_low] [fmt $skew_high] [expr {$check eq "max" ? "setup" : "hold"}] [fmt $worst] $worst_end [fmt $inputs_worst]
  say [format "%s clock at %.3f ns, %d read-data registers, skew %+.3f to %+.3f ns" $name $memory_late $registers $skew_low $skew_high]
}

# Worst paths of the corner's check, one per endpoint, as the timer's JSON
# for the tables and as text for the reader
if {$level eq "iwana_dpp"} {
  set side [expr {$check eq "max" ? "setup" : "hold"}]
  set options [list -path_delay $check -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  report_checks {*}$options -format json -digits 6 > $out_file.paths.json
  report_text paths report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 4
  set count [llength [find_timing_paths {*}$options]]
  if {$count < $path_count} { give_up "only $count constrained $side paths in mode $mode" }
  record paths $side [file tail $out_file.paths.json] $count
  say "$count worst $side paths written to $out_file.paths.json"
}

record end
close $out
file rename -force $out_file.new $out_file
say "wrote $out_file"
exit 0
