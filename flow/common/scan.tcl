# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
set start [stage_timer]

load_stage 1_floorplan
read_sdc $sdc_file

# Follow a port through its input pad, if it has one, to the core's net
proc core_net_of_port {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match PAD* [$master getType]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { return [$pin getNet] }
      }
    }
  }
  return $net
}

set scan_enable [core_net_of_port scan_en]
puts "scan enable net: [$scan_enable getName]"

# Find the flops by timing model, and each one's scan twin by name
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  lappend flops $inst
}
set twins [dict create]
foreach inst $flops {
  set name [[$inst getMaster] getName]
  if {[dict exists $twins $name]} continue
  set twin [regsub {^sg13g2_} $name sg13g2_s]
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} { error "flop $name has no scan twin $twin" }
  dict set twins $name $twin_master
}

# Rebuild each flop as its twin, with the same name, place and nets. The scan
# input takes the flop's own output until the chains are stitched.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin_master [dict get $twins [[$inst getMaster] getName]]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] $twin_master $name]
  dict for {pin net} $nets {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} { error "scan twin of $name has no pin $pin" }
    $iterm connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create [block] ${name}_scan_q]
    [$twin findITerm Q] connect [dict get $nets Q]
  }
  [$twin findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "swapped $swapped flops for scan flops"
dict for {name master} $twins {
  puts "  $name -> [$master getName]"
}

save_stage 2_scan
report_stage_time 2_scan $start
