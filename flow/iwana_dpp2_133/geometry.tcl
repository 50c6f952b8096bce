# Two-lane chip geometry at 133.3 MHz

# Buffer of a branch, with its own net
proc branch_buffer {master name x y input} {
  set buffer [odb::dbInst_create [block] $master ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

proc middle_of_pins {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Remove the clock buffers that the moved pins leave with nothing to
# drive, and then those that fed only them
proc remove_idle_buffers {nets} {
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
      set input [[$driver findITerm A] getNet]
      puts "bank branch: removed [$driver getName], which drove nothing"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      if {$input ne "NULL"} { lappend next $input }
    }
    set nets [lsort -unique $next]
  }
}

# After the tree: give each bank memory and its read-data registers a small
# branch of their own, fed from the tree above the memory's leaf. The read
# takes 6.4 to 6.7 ns of the 7.5 ns cycle at the slow corner, so the memory
# and the registers that take its data must see the same clock edge. The
# branch's first buffer drives the memory's clock pin and four buffers of
# eight registers each, within the cells' fanout limit of 8, so the
# memory's edge leads its registers' by one buffer in every bank alike.
proc bank_read_branches {} {
  global bank_branch_buffer bank_leaf_buffer bank_leaf_size
  set root_master [[ord::get_db] findMaster $bank_branch_buffer]
  set leaf_master [[ord::get_db] findMaster $bank_leaf_buffer]
  set banks 0
  foreach sram [insts_of_master $::bank_master] {
    set bank [lindex [split [$sram getName] .] 0]
    set clock_pin [$sram findITerm A_CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} { error "[$sram getName] has no clock" }

    # Collect the read-data registers' clock pins, in rows by position
    set pins {}
    foreach inst [[block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string first "$bank.rd_data\[" $name] == 0} { lappend pins [$inst findITerm CLK] }
    }
    if {[llength $pins] != 32} { error "$bank has [llength $pins] read-data registers, not 32" }
    set pins [lsort -command {apply {{a b} {
      lassign [[$a getInst] getLocation] ax ay
      lassign [[$b getInst] getLocation] bx by
      expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $pins]

    # Feed the branch from the level of the tree that the settings name,
    # counted up from the memory's leaf
    set old_nets [lsort -unique [concat [lmap pin $pins {$pin getNet}] [list $leaf]]]
    for {set level 0} {$level < $::bank_branch_level} {incr level} {
      set driver ""
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "$bank: no buffer drives [$leaf getName]" }
      set leaf [[$driver findITerm A] getNet]
    }

    # Build the branch and move the pins onto it
    set root [branch_buffer $root_master bank_clock_$banks {*}[middle_of_pins [concat $clock_pin $pins]] $leaf]
    $clock_pin disconnect
    $clock_pin connect $root
    for {set first 0; set part 0} {$first < 32} {incr first $bank_leaf_size; incr part} {
      set group [lrange $pins $first [expr {$first + $bank_leaf_size - 1}]]
      set net [branch_buffer $leaf_master bank_clock_${banks}_$part {*}[middle_of_pins $group] $root]
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
    }
    puts "bank branch: $bank memory and 32 read-data registers in $part groups on [$root getName], off [$leaf getName]"
    remove_idle_buffers $old_nets
    incr banks
  }
  detailed_placement
}

rename level_after_tree trig_out_branch
proc level_after_tree {} {
  trig_out_branch
  bank_read_branches
}
