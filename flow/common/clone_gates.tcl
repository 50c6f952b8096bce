# Clock gate clones

# Split the registers of each named clock gate into parts by halving their
# spread along its longer side, and drive every part but the first from a
# copy of the gate placed at the part's middle. Each copy takes the gate's
# own clock, enable and scan enable, so every register keeps its clock.
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] < 2} { return [list $sinks] }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set first [expr {$parts / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $first] \
    [split_sinks [lrange $sorted $half end] [expr {$parts - $first}]]]
}

proc middle_of {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc clone_clock_gates {patterns parts} {
  set block [ord::get_db_block]
  foreach pattern $patterns {
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} { lappend gates $inst }
    }
    if {![llength $gates]} { error "clone_clock_gates: no gate matches $pattern" }
    foreach gate $gates {
      set output [[$gate findITerm GCLK] getNet]
      set sinks {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} { lappend sinks $iterm }
      }
      set groups [split_sinks $sinks $parts]

      # Move the gate to its own part, and give each other part a copy
      $gate setLocation {*}[middle_of [lindex $groups 0]]
      for {set part 1} {$part < [llength $groups]} {incr part} {
        set name "[$gate getName]_part$part"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_part$part"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink [lindex $groups $part] {
          $sink disconnect
          $sink connect $net
        }
        $copy setLocation {*}[middle_of [lindex $groups $part]]
        $copy setPlacementStatus PLACED
      }
      puts [format "cloned %s into %d parts of %s registers" [$gate getName] [llength $groups] \
        [join [lmap group $groups {llength $group}] {, }]]
    }
  }
  detailed_placement
}
