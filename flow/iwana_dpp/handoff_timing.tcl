# Hand-off netlists timed with their parasitics

package require json

proc say {text} { puts "timing: $text" }

proc give_up {text} {
  say "ERROR $text"
  say "FAIL (the check could not run)"
  exit 1
}

foreach name {HANDOFF_DIR HANDOFF_MODE HANDOFF_CORNER HANDOFF_SPEF_CORNER HANDOFF_LIBS HANDOFF_REPORT HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set view_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef_corner $::env(HANDOFF_SPEF_CORNER)
set top iwana_dpp
if {[info exists ::env(HANDOFF_TOP)] && $::env(HANDOFF_TOP) ne ""} { set top $::env(HANDOFF_TOP) }

# A speed grade names its views by its level and keeps its base design's
# module and the shaper's, so module and file names may differ
set module $top
if {[info exists ::env(HANDOFF_MODULE)] && $::env(HANDOFF_MODULE) ne ""} { set module $::env(HANDOFF_MODULE) }
set shaper dpp_shaper
if {[info exists ::env(HANDOFF_SHAPER)] && $::env(HANDOFF_SHAPER) ne ""} { set shaper $::env(HANDOFF_SHAPER) }
# Sign-off times the top with the shaper's timing model and this read-back
# with its netlist and SPEF, so paths through the shaper may differ a little
set tolerance 0.05

set top_netlist $view_dir/$top.v
set block_netlist $view_dir/$shaper.v
set top_spef $view_dir/${top}_$corner.spef
set block_spef $view_dir/${shaper}_$corner.spef
set sdc $view_dir/iwana_dpp_$mode.sdc
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} { set sdc $::env(HANDOFF_SDC) }
foreach file [concat $::env(HANDOFF_LIBS) [list $top_netlist $block_netlist $top_spef $block_spef $sdc $::env(HANDOFF_REPORT)]] {
  if {![file exists $file]} { give_up "$file is missing" }
}
say "mode $mode, corner $corner"

# Read the cells and both netlists
foreach lib $::env(HANDOFF_LIBS) {
  if {[catch {read_liberty $lib} message]} { give_up "read_liberty $lib: $message" }
}
foreach netlist [list $top_netlist $block_netlist] {
  say "reading $netlist"
  if {[catch {read_verilog $netlist} message]} { give_up "read_verilog $netlist: $message" }
}
if {[catch {link_design $module} message] || $message == 0} { give_up "link_design $module failed: $message" }
set blocks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "dpp_shaper"} { lappend blocks [get_full_name $cell] }
}
if {![llength $blocks]} { give_up "$module has no instance of dpp_shaper" }
say "[llength [get_cells -hierarchical *]] instances, dpp_shaper as [join $blocks {, }]"

# Read each level's parasitics, the block's once for each instance
say "reading $top_spef"
if {[catch {read_spef $top_spef} message]} { give_up "read_spef $top_spef: $message" }
foreach block $blocks {
  say "reading $block_spef for $block"
  if {[catch {read_spef -path $block $block_spef} message]} { give_up "read_spef -path $block: $message" }
}

# Read the mode's constraints; the SDC holds the OCV derates itself
say "reading $sdc"
if {[catch {read_sdc $sdc} message]} { give_up "read_sdc $sdc: $message" }
if {![llength [all_clocks]]} { give_up "$sdc defines no clock" }
set_propagated_clock [all_clocks]

# Check that every loaded driver inside the chip has parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string first / $name] < 0} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} { incr loads }
  }
  if {$loads} { incr unannotated }
}
say "$unannotated loaded drivers without parasitics"
if {$unannotated} { give_up "$unannotated loaded drivers have no parasitics" }

# Sign-off's figures for this mode and corner
set channel [open $::env(HANDOFF_REPORT)]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel

set results {}
set failed 0

# The block instance that holds both ends of a path, if one does: such a
# path is the block's own, which the block's sign-off run times
proc owner {path} {
  set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  foreach block $::blocks {
    set inside 1
    foreach name $ends {
      if {[string first $block/ $name] != 0} { set inside 0 }
    }
    if {$inside} { return $block }
  }
  return ""
}

# The worst path that no block holds alone
proc worst_outside_blocks {delay} {
  foreach count {200 2000 20000} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1]
    foreach path $paths {
      if {[owner $path] eq ""} { return $path }
    }
    if {[llength $paths] < $count} break
  }
  give_up "no $delay path outside the blocks"
}

# Compare one check with a sign-off figure: check, figure name, worst slack,
# sign-off's, endpoint, and whether the read-back may only be better
proc compare {check name worst signoff endpoint at_least} {
  set difference [expr {$worst - $signoff}]
  set verdict ok
  if {$worst < 0} {
    set verdict FAIL
  } elseif {$at_least && $difference < -$::tolerance} {
    set verdict FAIL
  } elseif {!$at_least && abs($difference) > $::tolerance} {
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} { incr ::failed }
  say [format "%-4s %s %s %s: worst %.3f ns at %s, %s %.3f ns, difference %+.3f ns" \
    $verdict $::mode $::corner $check $worst $endpoint $name $signoff $difference]
  return [format {"worst": %.4f, "signoff": %.4f, "difference": %.4f, "endpoint": "%s"} \
    $worst $signoff $difference $endpoint]
}

foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  if {$worst > 1e29} { give_up "no constrained $check path in mode $mode" }
  set key ${check}_slack_${mode}_${spef_corner}_ns
  if {![dict exists $figures $key]} { give_up "$::env(HANDOFF_REPORT) has no figure $key" }
  set signoff [dict get $figures $key]
  set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  set endpoint [get_full_name [get_property $end endpoint]]
  set block [owner $end]
  if {$block eq ""} {
    lappend results [format {"%s": {%s}} $check [compare $check sign-off $worst $signoff $endpoint 0]]
    continue
  }

  # A block's own worst path must be no worse than in the block's sign-off
  # run, and the worst of the rest is compared with the chip's
  if {![info exists block_figures]} {
    if {![info exists ::env(HANDOFF_BLOCK_REPORT)] || ![file exists $::env(HANDOFF_BLOCK_REPORT)]} {
      give_up "the worst $check path lies in $block, and no sign-off report of the block is given"
    }
    set channel [open $::env(HANDOFF_BLOCK_REPORT)]
    set block_figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
  }
  if {![dict exists $block_figures $key]} { give_up "$::env(HANDOFF_BLOCK_REPORT) has no figure $key" }
  set inside [compare $check "block sign-off" $worst [dict get $block_figures $key] $endpoint 1]
  set top_path [worst_outside_blocks $delay]
  set top_worst [get_property $top_path slack]
  set top_endpoint [get_full_name [get_property $top_path endpoint]]
  set outside [compare $check sign-off $top_worst $signoff $top_endpoint 0]
  lappend results [format {"%s": {%s, "block": "%s", "inside": {%s}}} $check $outside $block $inside]
}

# Port groups: worst slack, and for outputs the arrival at the pin
set groups(func) {
  adc_in {from {adc0_d[*] adc1_d[*] adc2_d[*] adc3_d[*]}}
  readout_out {to {ro_data[*] ro_valid}}
  ready_in {from ro_ready}
  spi_in {from {spi_mosi spi_cs_n}}
  spi_out {to spi_miso}
  trigger_out {to trig_out}
  async_in {from {rst_n ts_sync trig_in}}
}
set groups(shift) {
  scan_in {from {adc0_d[*] adc1_d[*] adc2_d[*] adc3_d[*] ro_ready rst_n ts_sync trig_in spi_mosi spi_cs_n}}
  scan_out {to {ro_data[*] ro_valid trig_out spi_miso}}
}
# Time of the launching clock edge of the worst path to a port, from the
# path's JSON report
set path_report $::env(HANDOFF_OUT).path
proc launch_edge {port delay} {
  report_checks -to [get_ports $port] -path_delay $delay -format json > $::path_report
  set channel [open $::path_report]
  set text [read $channel]
  close $channel
  if {![regexp {"source_clock_path":\s*\[\s*\{[^\}]*?"arrival":\s*([-+0-9.eE]+)} $text -> seconds]} {
    give_up "no launching clock edge in the path to $port"
  }
  return [expr {$seconds * 1e9}]
}

set ports {}
foreach {group selection} $groups($mode) {
  lassign $selection side names
  set entry {}
  foreach {check delay} {setup max hold min} {
    set end [lindex [find_timing_paths -$side [get_ports $names] -path_delay $delay -sort_by_slack \
      -group_path_count 1] 0]
    if {$end eq ""} {
      if {$group eq "async_in" && $check eq "hold"} {
        lappend entry [format {"%s": null} $check]
        continue
      }
      give_up "no $check path for $group ($names)"
    }
    set slack [get_property $end slack]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    # Count an output's arrival from the edge that launched it; the report
    # frees the path found above, so it comes last
    if {$side eq "to"} { set arrival [expr {$arrival - [launch_edge $endpoint $delay]}] }
    if {$slack < 0} {
      incr failed
      set verdict FAIL
    } else {
      set verdict ok
    }
    say [format "%-4s %s %s %s %s: slack %.3f ns, arrival %.3f ns, %s to %s" \
      $verdict $mode $corner $group $check $slack $arrival $startpoint $endpoint]
    lappend entry [format {"%s": {"slack": %.4f, "arrival": %.4f, "start": "%s", "end": "%s"}} \
      $check $slack $arrival $startpoint $endpoint]
  }
  lappend ports [format {"%s": {%s}} $group [join $entry {, }]]
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel [format {{"mode": "%s", "corner": "%s", "spef_corner": "%s", "failed": %d, %s, "ports": {%s}}} \
  $mode $corner $spef_corner $failed [join $results {, }] [join $ports {, }]]
close $channel

if {$failed} {
  say "FAIL $mode $corner: $failed misses"
  exit 1
}
say "PASS $mode $corner"
exit 0
