# Revision 1.1 on the released 1.0 layout

# The change, trig_out for accepted triggers only, is written onto spare
# cells with metal and via changes alone. Run by eco/eco.mk.
set eco_dir [file normalize [file dirname [info script]]]
source [file join $eco_dir .. flow common setup.tcl]
source $flow_dir/common/checks.tcl
source $flow_dir/common/figures.tcl
source $flow_dir/common/margins.tcl
source $flow_dir/common/nets.tcl
set start [stage_timer]

# The change's nets keep to Metal2 and Metal3, with Metal1 to reach pins
set eco_layers Metal2-Metal3

set base_odb $::env(ECO_BASE)
set build_dir [file normalize $::env(ECO_BUILD)]
file mkdir $build_dir
set report_file $build_dir/eco1.rpt
set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
}

# Load the released database with both repair corners and both modes
set ::loaded_corners $repair_corners
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [libs_at $corner] { read_liberty -corner $corner $lib }
}
read_db $base_odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl
flow_hook parasitics
note "eco1: base $base_odb"

# Taps in the 1.0 netlist
# Synthesis named these nets, so they hold only for the released netlist,
# which eco/eco.mk checks by the SHA-256 of the base's DEF and GDS before
# this script runs. Where nets of equal function exist, the tap is one
# routed on Metal1 to Metal3 alone, and one with a load to spare under the
# fanout limit of 8.
set taps {
  local_trigger     u_hits.trig_local
  not_accepted      net5755
  trig_ctrl_write   _31822_
  write_data_2      net2823
  register_read     net4698
  address_0         _32128_
  address_4         _31820_
  read_data_0       _32015_
  read_terms_2      _32046_
}
# What each tap carries, for the report
set tap_meaning {
  local_trigger     "trig_local, the local trigger of the hit filter"
  not_accepted      "the inverse of the ring's acceptance, ahead of hit_start"
  trig_ctrl_write   "high in the cycle that TRIG_CTRL is written"
  write_data_2      "bit 2 of the register write data, buffered"
  register_read     "high when a register read loads reg_rdata_q"
  address_0         "reg_addr is 0x0000 (ID)"
  address_4         "reg_addr is 0x0004 (TRIG_CTRL)"
  read_data_0       "next value of reg_rdata_q[0] in 1.0"
  read_terms_2      "the read terms of reg_rdata_q[2] in 1.0, inverted"
}

# Pins that leave their 1.0 net for a net of the change
set moves {
  {u_regs.reg_rdata_q[0]$_DFFE_PN0P_} D eco1_read_data_0
  _64489_ A2 eco1_read_terms_2
  rebuffer2619 A eco1_trig_out_start
}

# New logic on spare cells: role, cell, pin and net pairs. A net named @tap
# is a tap above, any other name a new net. Each cell goes to the nearest
# free spare of its kind, from the place of the logic that it joins.
set cells {
  trig_ctrl_2       sg13g2_sdfrbpq_1 {D eco1_trig_ctrl_2_next RESET_B @core_reset Q eco1_trig_ctrl_2}
  trig_ctrl_2_mux   sg13g2_mux2_1    {A0 eco1_trig_ctrl_2 A1 @write_data_2 S @trig_ctrl_write X eco1_trig_ctrl_2_next}
  id_read_n         sg13g2_nand2_1   {A @register_read B @address_0 Y eco1_id_read_n}
  read_data_0_n     sg13g2_inv_2     {A @read_data_0 Y eco1_read_data_0_n}
  read_data_0       sg13g2_nand2_1   {A eco1_read_data_0_n B eco1_id_read_n Y eco1_read_data_0}
  read_select_2_n   sg13g2_nand2_1   {A @address_4 B eco1_trig_ctrl_2 Y eco1_read_select_2_n}
  read_terms_2_n    sg13g2_inv_2     {A @read_terms_2 Y eco1_read_terms_2_n}
  read_terms_2      sg13g2_nand2_1   {A eco1_read_terms_2_n B eco1_read_select_2_n Y eco1_read_terms_2}
  local_trigger_n   sg13g2_inv_2     {A @local_trigger Y eco1_local_trigger_n}
  trig_out_start    sg13g2_a21oi_1   {A1 eco1_trig_ctrl_2 A2 @not_accepted B1 eco1_local_trigger_n Y eco1_trig_out_start}
}

# The new register's reset is that of the register bits beside it
set reset_iterm [[[block] findInst {u_regs.trig_ctrl_q[1]$_DFFE_PN0P_}] findITerm RESET_B]
dict set taps core_reset [[$reset_iterm getNet] getName]
dict set tap_meaning core_reset "the reset of u_regs.trig_ctrl_q\[1\]"

# Check every tap and moved pin before changing anything
proc tap_net {name} {
  set net [[block] findNet [dict get $::taps $name]]
  if {$net eq "NULL"} { error "eco1: tap $name ([dict get $::taps $name]) is not a net of the base" }
  return $net
}
foreach name [dict keys $taps] {
  set net [tap_net $name]
  note [format "tap %-16s %-24s %s" $name [$net getName] [dict get $tap_meaning $name]]
}
foreach {inst_name pin net_name} $moves {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "eco1: no pin $inst_name/$pin in the base" }
}

# Timing of the paths that the change touches, before and after
set endpoints [list {u_regs.reg_rdata_q[0]$_DFFE_PN0P_/D} {u_regs.reg_rdata_q[2]$_DFFE_PN0P_/D} \
  {u_hits.trig_out$_DFF_PN0_/D} {u_ring.hit_start$_DFF_PN0_/D}]
foreach bit {0 1 2 3 4 5} { lappend endpoints "u_hits.out_count_q\[$bit\]\$_DFF_PN0_/D" }
proc endpoint_slacks {when pins} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
  foreach pin $pins {
    if {[get_pins -quiet $pin] eq ""} continue
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    note [format "timing %-6s %-44s setup %7.3f hold %7.3f" $when $pin $setup $hold]
  }
}
endpoint_slacks before $endpoints

# Routing of the change, with the flow's layers and capacities
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Free spares: every input on a tie net or the clock, the output open
set used_spares {}
proc tie_driven {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::spare_tie}]
}
proc spare_is_free {inst} {
  if {[$inst getName] in $::used_spares} { return 0 }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[$mterm getSigType] ne "CLOCK" && ![tie_driven $net]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a cell to a point
proc take_spare {master x y} {
  set best ""
  set best_distance 0
  foreach inst [[block] getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master || ![spare_is_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco1: no free spare $master" }
  lappend ::used_spares [$best getName]
  return [list $best $best_distance]
}

# Nets by name: taps, nets already made, or new ones
set lost {}
set gained {}
set created {}
proc eco_net {name} {
  if {[string index $name 0] eq "@"} { return [tap_net [string range $name 1 end]] }
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    lappend ::created $name
    note "net $name: new"
  }
  return $net
}
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::lost [$old getName]
    # Tie nets of the spares are dont_touch too, and stay so for the pins left
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  lappend ::gained [$net getName]
}

# The point that a cell serves: the middle of the placed cells that it
# will be wired to, each 1.0 net by its driver
proc anchor_of {pins} {
  set points {}
  foreach {pin name} $pins {
    if {[string index $name 0] eq "@"} {
      set driver [driver_of [tap_net [string range $name 1 end]]]
      if {$driver ne "NULL"} { lappend points [$driver getInst] }
      continue
    }
    foreach {inst_name move_pin move_net} $::moves {
      if {$move_net eq $name} { lappend points [[block] findInst $inst_name] }
    }
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] { lappend points [$iterm getInst] }
    }
  }
  if {![llength $points]} { error "eco1: a cell of the change joins nothing placed" }
  set xs {}
  set ys {}
  foreach inst $points {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Put each cell of the change on a spare, cutting the ties of the pins it uses
set placed [dict create]
foreach {role master pins} $cells {
  lassign [anchor_of $pins] x y
  lassign [take_spare $master $x $y] inst distance
  dict set placed $role $inst
  set box [$inst getBBox]
  note [format "cell %-16s %-18s on %-26s at (%.2f, %.2f), %.1f um from the logic it joins" \
    $role $master [$inst getName] [um [$box xMin]] [um [$box yMin]] [um $distance]]
  # Spares are dont_touch from placement on: free the cell for the edit
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: $master has no pin $pin" }
    connect_pin $iterm [eco_net $name]
  }
  $inst setDoNotTouch 1
}

# Move the 1.0 pins onto the new nets
foreach {inst_name pin net_name} $moves {
  set iterm [[[block] findInst $inst_name] findITerm $pin]
  set old [[$iterm getNet] getName]
  connect_pin $iterm [eco_net $net_name]
  note "pin $inst_name/$pin: from $old to $net_name"
}

# The highest routing level of a net's wires, 0 for none
proc wire_top_level {name} {
  set wire [[[block] findNet $name] getWire]
  if {$wire eq "NULL"} { return 0 }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # Opcodes 0 to 3 start or carry a path on a layer, 6 and 7 are vias, 12 ends
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3 6 7}} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { set top [$layer getRoutingLevel] }
    }
  }
  return $top
}

# Clear the wires of every net that lost a pin, since they still reach
# it; a net that only gained pins keeps its wires and gets a branch. Every
# net of the change keeps to the lower layers.
set lost [lsort -unique $lost]
set touched [lsort -unique [concat $lost $gained]]
set ranges [dict create]
foreach name $lost {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  note "reroute $name: lost a pin"
}
foreach name $touched {
  if {$name in $created} {
    note "reroute $name: new"
  } elseif {$name ni $lost} {
    note "reroute $name: gained a pin, wires kept"
  }
}
set rerouted [llength $touched]
note "eco1: $rerouted nets to route, [llength $lost] of them from the start"
# Keep the new wires low. A net that keeps wires above that range is held
# to its own highest layer instead, since the router would otherwise take
# those wires down too, and would be free to branch above them.
lassign [split $eco_layers -] eco_bottom eco_top
set tech [[ord::get_db] getTech]
set eco_top_level [[$tech findLayer $eco_top] getRoutingLevel]
foreach name $touched {
  set top [expr {$name in $lost ? 0 : [wire_top_level $name]}]
  if {$top > $eco_top_level} {
    set range $eco_bottom-[[$tech findRoutingLayer $top] getName]
  } else {
    set range $eco_layers
  }
  dict lappend ranges $range $name
}
dict for {range names} $ranges {
  set_net_routing -layers $range [get_nets $names]
  note "eco1: [llength $names] nets held to $range"
}

global_route -end_incremental

set drc_report $build_dir/10_eco.drc.rpt
detailed_route -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer \
  -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build_dir/10_eco.antenna.rpt]
note "eco1: $violations router violations, $antennas antenna nets"

set faults 0
if {![design_is_routed]} {
  note "check routed: FAIL"
  design_is_routed -verbose
  incr faults
} else {
  note "check routed: pass"
}
if {$violations || $antennas} { incr faults }

# Save before extracting, which drops the router's patches
set ::build_dir $build_dir
save_stage 10_eco
lappend endpoints "[[dict get $placed trig_ctrl_2] getName]/D"
endpoint_slacks after $endpoints
stage_figures 10_eco [dict create router_violations $violations antenna_nets $antennas \
  spares_used [llength $used_spares] nets_rerouted $rerouted]
report_stage_time 10_eco $start
close $report
if {$faults} { error "eco1: $faults checks failed" }
