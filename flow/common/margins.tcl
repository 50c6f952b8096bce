# Flow margins on top of the SDC

# Ask more hold at the memories' clock pins than at the flops, because their
# inputs need up to 0.94 ns of hold at the slow corner and sign-off has no
# margin left for them
proc memory_hold_margin {} {
  set pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $::memory_pattern [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $pins]} {
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::memory_hold_margin}] $pins
  }
  return [llength $pins]
}
