# Two-lane chip geometry at 133.3 MHz

# After the tree: give each bank memory's clock pin and its read-data
# registers one buffer of their own, fed from the memory's leaf. The read
# takes 6.4 to 6.7 ns of the 7.5 ns cycle at the slow corner, so the memory
# and the registers that take its data must see the same clock edge.
proc bank_read_branches {} {
  global bank_branch_buffer
  set master [[ord::get_db] findMaster $bank_branch_buffer]
  set banks 0
  foreach sram [insts_of_master $::bank_master] {
    set bank [lindex [split [$sram getName] .] 0]
    set clock_pin [$sram findITerm A_CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} { error "[$sram getName] has no clock" }

    # Collect the read-data registers' clock pins
    set pins [list $clock_pin]
    foreach inst [[block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string first "$bank.rd_data\[" $name] == 0} { lappend pins [$inst findITerm CLK] }
    }
    if {[llength $pins] != 33} { error "$bank has [expr {[llength $pins] - 1}] read-data registers, not 32" }

    # Place the buffer at the middle of its pins and move them onto it
    set x 0
    set y 0
    foreach pin $pins {
      set box [$pin getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer [odb::dbInst_create [block] $master bank_clock_buffer_$banks]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    set net [odb::dbNet_create [block] bank_clock_$banks]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    puts "bank branch: $bank memory and [expr {[llength $pins] - 1}] read-data registers on [$net getName], off [$leaf getName]"
    incr banks
  }
  detailed_placement
}

rename level_after_tree trig_out_branch
proc level_after_tree {} {
  trig_out_branch
  bank_read_branches
}
