# Scan queries

# Find the instance pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through buffers, inverters and clock gates. The result
# is {port NAME} for an input port, {inst INST} for any other driver, or
# {none} for an undriven net.
proc trace_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]

    # Pass a clock gate from its gated output to its clock input
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }

    # Pass a cell with a single input
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list inst $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

# Follow a clock net back through buffers to the net that a clock gate or
# the clock port drives, which is the register's clock group
proc gated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMTerm] getName] eq "GCLK"} {
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

# Name the clock port that clocks a register
proc clock_domain {inst clock_pin} {
  set source [trace_source [[$inst findITerm $clock_pin] getNet]]
  if {[lindex $source 0] ne "port"} {
    error "no clock port found for [$inst getName]"
  }
  return [lindex $source 1]
}

# A register is a crossing capture (a synchronizer's first stage, or a
# register that samples held data from the other clock) when its data pin is
# driven, through buffers alone, by a register of another clock or by an
# asynchronous reset port
proc is_crossing_capture {inst data_pin clock_pin reset_ports} {
  set source [trace_source [[$inst findITerm $data_pin] getNet]]
  switch [lindex $source 0] {
    port {
      return [expr {[lindex $source 1] in $reset_ports}]
    }
    inst {
      set driver [lindex $source 1]
      if {[$driver findITerm $clock_pin] eq "NULL"} {
        return 0
      }
      return [expr {[clock_domain $driver $clock_pin] ne [clock_domain $inst $clock_pin]}]
    }
  }
  return 0
}

# Read the asynchronous reset ports from the design description
proc reset_ports {design_json} {
  package require json
  set file [open $design_json]
  set design [json::json2dict [read $file]]
  close $file
  set ports [list [dict get $design reset port]]
  if {[dict exists $design more_resets]} {
    foreach reset [dict get $design more_resets] {
      lappend ports [dict get $reset port]
    }
  }
  return $ports
}
