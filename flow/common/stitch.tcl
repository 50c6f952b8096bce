# Scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/nets.tcl
set start [stage_timer]

load_stage 4_place
read_sdc $sdc_file
source $platform_dir/setRC.tcl
flow_hook parasitics
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

set tech [[ord::get_db] getTech]
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no cell $name" }
  return $found
}

# Elements: scan flops and blocks with a chain of their own
set port_domain [dict create]
dict for {domain port} $scan_domains { dict set port_domain $port $domain }
set elements [dict create]
set faults {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name]} continue
  if {[string match sg13g2_sdf* $master_name]} {
    set clock_pin [$inst findITerm CLK]
    set length 1
    set edge rise
  } elseif {[dict exists $scan_blocks $master_name]} {
    set block_info [dict get $scan_blocks $master_name]
    set clock_pin [$inst findITerm [dict get $block_info clock]]
    set length 0
    set channel [open [dict get $block_info chains]]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*\d+\s+\d+\s+\S+} $line]} { incr length }
    }
    close $channel
    if {$length == 0} { error "[dict get $block_info chains] lists no flop" }
    set edge rise
  } else {
    continue
  }
  set source [clock_source $clock_pin]
  if {$source eq "" || ![dict exists $port_domain [lindex $source 0]]} {
    lappend faults "$name: clock from [lindex $source 0] is in no scan domain"
    continue
  }
  if {[lindex $source 1]} { set edge fall }
  set sync 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} { set sync 1 }
  }
  if {$length == 1} {
    set where [inst_center $inst]
  } else {
    set where [pin_center [$inst findITerm [dict get $block_info in]]]
  }
  dict set elements $name [dict create inst $inst domain [dict get $port_domain [lindex $source 0]] \
    edge $edge length $length sync $sync x [lindex $where 0] y [lindex $where 1] \
    block [dict exists $scan_blocks $master_name]]
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "  $fault" }
  error "[llength $faults] scan elements have no scan domain"
}

# Count each domain
set domain_members [dict create]
set domain_length [dict create]
dict for {name element} $elements {
  dict lappend domain_members [dict get $element domain] $name
  dict incr domain_length [dict get $element domain] [dict get $element length]
}
dict for {domain length} $domain_length {
  puts [format "domain %-6s %5d flops in %d elements" $domain $length [llength [dict get $domain_members $domain]]]
}

# Order elements in strips, serpentine, beginning at the end nearest to a point
proc serpentine {names x y} {
  global elements
  if {[llength $names] < 2} { return $names }
  set xs [lmap name $names { dict get $elements $name x }]
  set ys [lmap name $names { dict get $elements $name y }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set strip [expr {max([dbu 8.0], min([dbu 200.0], sqrt(2.0 * $area / [llength $names])))}]
  set upward [expr {abs($y - $y0) <= abs($y - $y1)}]
  set keyed {}
  foreach name $names ex $xs ey $ys {
    set band [expr {int(($ey - $y0) / $strip)}]
    if {!$upward} { set band [expr {int(($y1 - $ey) / $strip)}] }
    lappend keyed [list $name $band $ex]
  }
  # The first strip runs away from the point
  set first_band [lindex [lsort -integer -index 1 $keyed] 0 1]
  set first_xs [lmap item $keyed { if {[lindex $item 1] == $first_band} { lindex $item 2 } else continue }]
  set rightward [expr {abs($x - [tcl::mathfunc::min {*}$first_xs]) <= abs($x - [tcl::mathfunc::max {*}$first_xs])}]
  set ordered {}
  foreach item $keyed {
    lassign $item name band ex
    set forward [expr {(($band - $first_band) % 2 == 0) == $rightward}]
    lappend ordered [list $name $band [expr {$forward ? $ex : -$ex}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $item 0 }]
}

# Plan the chains: a domain in one chain goes there whole, one shared by
# several is cut in strips by the chains' own places, and the largest shared
# domain evens out the lengths
set chain_count [llength $scan_chains]
set sharers [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach domain [dict get [lindex $scan_chains $chain] domains] {
    if {![dict exists $domain_members $domain]} { error "chain $chain names domain $domain, which has no flop" }
    dict lappend sharers $domain $chain
  }
}
dict for {domain members} $domain_members {
  if {![dict exists $sharers $domain]} { error "domain $domain is in no chain" }
}
set balancer ""
dict for {domain chains} $sharers {
  if {[llength $chains] > 1 && ($balancer eq "" || [dict get $domain_length $domain] > [dict get $domain_length $balancer])} {
    set balancer $domain
  }
}
set total [tcl::mathop::+ {*}[dict values $domain_length]]

# Each chain's anchor is the middle of the domains that it holds alone
set anchors {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sum_y 0.0
  set count 0
  foreach domain [dict get [lindex $scan_chains $chain] domains] {
    if {[llength [dict get $sharers $domain]] > 1} continue
    foreach name [dict get $domain_members $domain] {
      set sum_y [expr {$sum_y + [dict get $elements $name y]}]
      incr count
    }
  }
  lappend anchors [list $chain [expr {$count ? $sum_y / $count : 0.0}]]
}
set chains_by_place [lmap item [lsort -real -index 1 $anchors] { lindex $item 0 }]

# Cut a domain in the order of the strips into pieces of the lengths asked.
# A block goes whole to the piece in whose stretch of the order its middle
# falls, and the flops are then cut so that each piece, its blocks included,
# reaches its length. Letting a block close or open a piece instead left one
# chain a block's half length short and the next one as much over.
proc cut_domain {domain chains lengths} {
  global elements
  set names [domain_order $domain]
  set ends {}
  set sum 0
  foreach want $lengths {
    incr sum $want
    lappend ends $sum
  }

  # Give each block to a piece, and take its length off that piece's flops
  set wants $lengths
  set blocks_of [dict create]
  set position 0
  foreach name $names {
    set length [dict get $elements $name length]
    if {[dict get $elements $name block]} {
      set middle [expr {$position + $length / 2.0}]
      set piece [expr {[llength $chains] - 1}]
      for {set index 0} {$index < [llength $ends]} {incr index} {
        if {$middle < [lindex $ends $index]} {
          set piece $index
          break
        }
      }
      dict lappend blocks_of $piece $name
      lset wants $piece [expr {max(0, [lindex $wants $piece] - $length)}]
    }
    incr position $length
  }

  # Cut the flops in order, the last piece taking what is left
  set pieces [dict create]
  set index 0
  set piece_index 0
  foreach chain $chains want $wants {
    set piece [expr {[dict exists $blocks_of $piece_index] ? [dict get $blocks_of $piece_index] : {}}]
    set got 0
    while {$index < [llength $names] && ($got < $want || $piece_index == [llength $chains] - 1)} {
      set name [lindex $names $index]
      incr index
      if {[dict get $elements $name block]} continue
      lappend piece $name
      incr got [dict get $elements $name length]
    }
    dict set pieces $chain $piece
    incr piece_index
  }
  return $pieces
}

proc domain_order {domain} {
  global domain_members elements
  set names [dict get $domain_members $domain]
  set ys [lmap name $names { dict get $elements $name y }]
  set xs [lmap name $names { dict get $elements $name x }]
  return [serpentine $names [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
}

set plan [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} { dict set plan $chain {} }
set fixed [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} { dict set fixed $chain 0 }
dict for {domain chains} $sharers {
  if {$domain eq $balancer} continue
  set ordered [lmap chain $chains_by_place { if {$chain in $chains} { set chain } else continue }]
  set length [dict get $domain_length $domain]
  set each [expr {$length / [llength $ordered]}]
  set lengths [lmap chain $ordered { set each }]
  set pieces [cut_domain $domain $ordered $lengths]
  dict for {chain piece} $pieces {
    dict set plan $chain [dict merge [dict get $plan $chain] [dict create $domain $piece]]
    foreach name $piece { dict incr fixed $chain [dict get $elements $name length] }
  }
}
if {$balancer ne ""} {
  set ordered [lmap chain $chains_by_place { if {$chain in [dict get $sharers $balancer]} { set chain } else continue }]
  set target [expr {double($total) / $chain_count}]
  set lengths [lmap chain $ordered { expr {max(0, round($target - [dict get $fixed $chain]))} }]
  set pieces [cut_domain $balancer $ordered $lengths]
  dict for {chain piece} $pieces {
    dict set plan $chain [dict merge [dict get $plan $chain] [dict create $balancer $piece]]
  }
}

# Order each chain: its domains in the order given, each in strips from the
# end of the last, falling-edge flops ahead of the rising ones of their tree,
# and no synchronizer's first stage at the end of a segment. A falling-edge
# flop between two rising ones takes its bit half a cycle after the first
# and hands it on half a cycle later, so that the pair moves a bit by one
# place a cycle and the chain loses a place. Behind a lockup latch, which
# holds the last bit of the tree before it through the high phase, the
# falling-edge flop takes that held bit and counts as a place of its own.
set chain_order [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set spec [lindex $scan_chains $chain]
  set entry [pin_center_of_port [dict get $spec in]]
  set segments {}
  foreach domain [dict get $spec domains] {
    set names [dict get $plan $chain $domain]
    if {![llength $names]} continue
    set order [serpentine $names {*}$entry]
    set rising [lmap name $order { if {[dict get $elements $name edge] eq "rise"} { set name } else continue }]
    set falling [lmap name $order { if {[dict get $elements $name edge] eq "fall"} { set name } else continue }]
    if {![llength $rising]} { error "chain $chain: domain $domain has only falling-edge flops" }
    if {[llength $falling] && ![llength $segments]} {
      error "chain $chain: domain $domain has falling-edge flops but is the first of its chain, so no lockup latch stands ahead of them"
    }
    set order [concat $falling $rising]
    set last [lindex $order end]
    if {[dict get $elements $last sync]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        set name [lindex $order $index]
        if {![dict get $elements $name sync] && [dict get $elements $name edge] eq [dict get $elements $last edge]} {
          set order [concat [lreplace $order $index $index] [list $name]]
          break
        }
      }
    }
    lappend segments $domain $order
    set last_name [lindex $order end]
    set entry [list [dict get $elements $last_name x] [dict get $elements $last_name y]]
  }
  dict set chain_order $chain $segments
}

# Wiring helpers
set new_cells 0
proc new_inst {master_name name near} {
  set inst [odb::dbInst_create [block] [master $master_name] $name]
  if {$inst eq "NULL"} { error "could not make $name" }
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::new_cells
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} { error "could not make net $name" }
  return $net
}

proc connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The net that an element puts on the chain, and the pin that takes it in
proc element_out {name} {
  global elements scan_blocks
  set inst [dict get $elements $name inst]
  if {[dict get $elements $name block]} {
    set pin [$inst findITerm [dict get $scan_blocks [[$inst getMaster] getName] out]]
  } else {
    set pin [$inst findITerm Q]
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [new_net ${name}_scan_out]
    $pin connect $net
  }
  return $net
}

proc element_in {name} {
  global elements scan_blocks
  set inst [dict get $elements $name inst]
  if {[dict get $elements $name block]} {
    return [$inst findITerm [dict get $scan_blocks [[$inst getMaster] getName] in]]
  }
  return [$inst findITerm SCD]
}

# A lockup latch, open while the launching tree's clock is low, so that the
# next tree takes the bit half a cycle later; its reset is tied off
proc lockup_latch {chain index net clock_net near} {
  global scan_cells
  set name scan_lockup_${chain}_$index
  set latch [new_inst [dict get $scan_cells lockup] $name $near]
  set tie [new_inst [dict get $scan_cells tie_high] ${name}_tie $near]
  set tie_net [new_net ${name}_reset_b]
  [$tie findITerm [dict get $scan_cells tie_high_pin]] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock_net
  set out [new_net ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

# Remove a driver that feeds nothing, and the tie or buffer ahead of it
proc remove_if_unloaded {inst} {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$pin getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return }
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
  }
  puts "  removed [$inst getName] ([[$inst getMaster] getName]), which fed nothing"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1} { remove_if_unloaded [$driver getInst] }
  }
}

# Stitch each chain
set test_net ""
if {$scan_test_port ne ""} { set test_net [core_net_of_port $scan_test_port] }
set lockups {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set spec [lindex $scan_chains $chain]
  set net [core_net_of_port [dict get $spec in]]
  set previous ""
  set length 0
  set index 0
  foreach {domain order} [dict get $chain_order $chain] {
    if {$previous ne ""} {
      set launch ""
      foreach name [lreverse $previous] {
        if {[dict get $elements $name edge] eq "rise"} { set launch $name; break }
      }
      set launch_inst [dict get $elements $launch inst]
      set clock_pin [$launch_inst findITerm CLK]
      if {[dict get $elements $launch block]} {
        set clock_pin [$launch_inst findITerm [dict get $scan_blocks [[$launch_inst getMaster] getName] clock]]
      }
      set last_inst [dict get $elements [lindex $previous end] inst]
      set net [lockup_latch $chain [incr index] $net [$clock_pin getNet] [$last_inst getLocation]]
      lappend lockups [list $chain $length scan_lockup_${chain}_$index [lindex $previous end] [lindex $order 0]]
    }
    foreach name $order {
      connect [element_in $name] $net
      set net [element_out $name]
      incr length [dict get $elements $name length]
    }
    set previous $order
  }
  lappend chain_lengths $length

  # Bring the chain out: through a test mux ahead of a pad, or a buffer to a bare port
  set out_port [dict get $spec out]
  set last_inst [dict get $elements [lindex $previous end] inst]
  set pad_pin [pad_input_of_port $out_port]
  if {$pad_pin ne ""} {
    if {$test_net eq ""} { error "chain $chain leaves through a pad, but no test mode port is set" }
    set functional [$pad_pin getNet]
    set near [[[driver_of $functional] getInst] getLocation]
    set mux [new_inst [dict get $scan_cells mux] scan_out_mux_$chain $near]
    set mux_net [new_net scan_out_mux_${chain}_x]
    connect $pad_pin $mux_net
    [$mux findITerm X] connect $mux_net
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $net
    [$mux findITerm S] connect $test_net
    puts "chain $chain leaves on $out_port through [$mux getName], functional input [$functional getName]"
  } else {
    set port_net [[[block] findBTerm $out_port] getNet]
    set old [driver_of $port_net]
    if {$old ne ""} {
      set old_inst [$old getInst]
      $old disconnect
      remove_if_unloaded $old_inst
    }
    set buffer [new_inst [dict get $scan_cells buffer] scan_out_buffer_$chain [$last_inst getLocation]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    puts "chain $chain leaves on $out_port through [$buffer getName]"
  }
}

# Buffer the level's own output ports, which flops would drive bare
if {$buffer_outputs} { buffer_ports -outputs }

# Legalize the new cells and buffer the long chain wires
global_connect
estimate_parasitics -placement
repair_design -max_utilization $repair_utilization
detailed_placement
check_placement
global_connect

# Write the chain order: a line for each flop, chain and position from the
# scan input; a block's flops come from its own list
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# Scan chains of $level: chain, position from the scan input, flop, clock domain"
puts $channel "# Flops are named as in the netlist, without escapes, and a block's as BLOCK/FLOP."
puts $channel "# A lockup latch passes the bit on in the same cycle and takes no position."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set spec [lindex $scan_chains $chain]
  puts $channel "# chain $chain: in [dict get $spec in], out [dict get $spec out], [lindex $chain_lengths $chain] flops"
}
foreach lockup $lockups {
  lassign $lockup chain position name from to
  puts $channel "# lockup $chain after position [expr {$position - 1}]: $name, from [string map {\\ {}} $from] to [string map {\\ {}} $to]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach {domain order} [dict get $chain_order $chain] {
    foreach name $order {
      if {[dict get $elements $name block]} {
        set inst [dict get $elements $name inst]
        set block_chains [dict get $scan_blocks [[$inst getMaster] getName] chains]
        set block_channel [open $block_chains]
        foreach line [split [read $block_channel] \n] {
          if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> - - flop block_domain]} {
            puts $channel "$chain $position [string map {\\ {}} $name]/$flop $domain"
            incr position
          }
        }
        close $block_channel
      } else {
        puts $channel "$chain $position [string map {\\ {}} $name] $domain"
        incr position
      }
    }
  }
}
close $channel

# Report the chains and check them
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set spec [lindex $scan_chains $chain]
  set domains [lmap {domain order} [dict get $chain_order $chain] { format "%s %d" $domain [tcl::mathop::+ {*}[lmap name $order { dict get $elements $name length }]] }]
  puts [format "chain %d: %s to %s, %d flops (%s)" $chain [dict get $spec in] [dict get $spec out] \
    [lindex $chain_lengths $chain] [join $domains ", "]]
}
puts [format "chains %d to %d flops, spread %.1f%% of the longest; %d lockup latches; %d cells added" \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] [llength $lockups] $new_cells]
puts "wrote $build_dir/scan_chains.txt"

set faults 0
incr faults [check_scan_chains $scan_chains $build_dir/scan_chains.txt $scan_balance $sync_first_stages $scan_blocks]
incr faults [check_supplies_connected {VDD VSS}]

save_stage 5_stitch
report_stage_time 5_stitch $start
if {$faults} { error "$faults scan checks failed" }
