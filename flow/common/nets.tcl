# Netlist queries for scan and checks

proc is_pad {inst} {
  return [string match PAD* [[$inst getMaster] getType]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that a clock pin hears, back through buffers, inverters, clock
# gates and the test clock muxes (their functional input), and whether the
# clock arrives inverted
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set hops 0} {$hops < 64} {incr hops} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $inverted] }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[is_pad $inst]} {
      set net [[$inst findITerm pad] getNet]
      continue
    }
    set master [[$inst getMaster] getName]
    if {[$inst findITerm S] ne "NULL" && [$inst findITerm A0] ne "NULL"} {
      set next A0
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set next CLK
    } else {
      set inputs {}
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
          lappend inputs [[$pin getMTerm] getName]
        }
      }
      if {[llength $inputs] != 1} { return {} }
      set next [lindex $inputs 0]
      if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    }
    set net [[$inst findITerm $next] getNet]
  }
  return {}
}

# Follow a port through its pad, if it has one, to the core's net
proc core_net_of_port {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_pad $inst]} {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { return [$pin getNet] }
      }
    }
  }
  return $net
}

# The core-side input pin of an output port's pad, or "" for a bare port
proc pad_input_of_port {port} {
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_pad $inst]} continue
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        return $pin
      }
    }
  }
  return ""
}

# Where a port meets the core: its pad's core pin, or the port itself
proc pin_center_of_port {port} {
  set net [core_net_of_port $port]
  set driver [driver_of $net]
  if {$driver ne ""} { return [pin_center $driver] }
  set pad_pin [pad_input_of_port $port]
  if {$pad_pin ne ""} { return [pin_center $pad_pin] }
  set box [[[block] findBTerm $port] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# The net that a net is buffered from, through buffers and pairs of
# inverters; "" where an odd number of inverters stands between
proc unbuffered {net} {
  set inverted 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [expr {$inverted ? "" : $net}]
}
