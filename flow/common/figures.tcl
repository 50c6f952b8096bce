# Stage figures

# Worst and total negative setup slack, worst hold slack and their failing
# endpoints over every mode and corner loaded, printed and kept beside the
# stage's database. A latch that borrows shows a slack of exactly zero and
# does not count as failing.
proc stage_figures {stage {extra {}}} {
  set figures [dict create]
  foreach {side key} {max setup min hold} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0001] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    dict set figures ${key}_wns [format %.3f [expr {min($worst, 0.0)}]]
    dict set figures ${key}_worst [format %.3f $worst]
    dict set figures ${key}_tns [format %.3f $total]
    dict set figures ${key}_failing $failing
  }
  set figures [dict merge $figures $extra]
  set line "figures $stage:"
  dict for {key value} $figures { append line " $key $value" }
  puts $line
  set channel [open [stage_path $stage figures] w]
  dict for {key value} $figures { puts $channel "$key $value" }
  close $channel
  return $figures
}

# Cell area of the core, without fill
proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match PAD* [$master getType]] || [$master getType] eq "COVER"} continue
    if {[$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [format %.0f $area]
}
