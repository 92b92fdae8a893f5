# Scan chain trace

set scan_in_pin $::env(SCAN_IN_PIN)
set lockup_cells $::env(LOCKUP_CELLS)
lassign $::env(LOCKUP_PINS) lockup_data_pin lockup_output_pin
set out $::env(OUT_DIR)

read_db $::env(DATABASE)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
set block [ord::get_db_block]

# Find the cells that have no signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}

# Rename each net that shares its name with an instance, which Verilog does
# not allow. Only this session's copy of the database changes.
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr clashes
  }
}
if {$clashes > 0} {
  puts "note: $clashes nets share their names with instances and are renamed in the written netlist"
}

# Write the netlist without those cells
write_verilog -remove_cells $physical_only $out/netlist.v
puts "netlist written to $out/netlist.v"

# Find the scan flops by their scan input pin
set scan_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master findMTerm $scan_in_pin] ne "NULL"} {
      lappend scan_masters [$master getName]
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}

# List the chain elements that a net reaches through buffers and inverters,
# each as {kind object inversions}
proc reach {net inversions depth} {
  global scan_masters scan_in_pin lockup_cells lockup_data_pin
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $scan_masters && $pin eq $scan_in_pin} {
      lappend found [list flop $inst $inversions]
    } elseif {[string match $lockup_cells $master] && $pin eq $lockup_data_pin} {
      lappend found [list lockup $inst $inversions]
    } elseif {$depth < 8} {
      set cell [sta::find_liberty_cell $master]
      if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reach [$output getNet] [expr {$inversions + [$cell is_inverter]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Follow every chain from its scan input to a scan output. A flop output
# named QN or Q_N inverts. The shift expects the data that the last flop
# holds, because scan_out must present that flop's true value.
set chain_count [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[\d+\]$}]]
set table [open $out/chains.txt w]
set on_chains 0
array set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set found [reach [[$block findBTerm "scan_in\[$chain\]"] getNet] 0 0]
  set flops 0
  set lockups 0
  set inversions 0
  set held 0
  set end ""
  set last ""
  set problem ""
  while {$problem eq "" && $end eq ""} {
    if {[llength $found] != 1} {
      set names [lmap element $found {expr {[lindex $element 0] eq "port" ? "scan_out\[[lindex $element 1]\]" : [[lindex $element 1] getName]}}]
      set problem "[llength $found] chain elements after element [expr {$flops + $lockups}] ([join $names {, }])"
      break
    }
    lassign [lindex $found 0] kind object inversions
    set found {}
    switch $kind {
      port {
        set end $object
      }
      lockup {
        incr lockups
        set net [[$object findITerm $lockup_output_pin] getNet]
        if {$net ne "NULL"} {
          set found [reach $net $inversions 0]
        }
      }
      flop {
        if {[info exists visited([$object getName])]} {
          set problem "flop [$object getName] is reached twice"
          break
        }
        set visited([$object getName]) $chain
        set last [$object getName]
        set held $inversions
        incr flops
        foreach output [$object getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set inverts [regexp {N$} [[$output getMTerm] getName]]
            lappend found {*}[reach [$output getNet] [expr {$inversions + $inverts}] 0]
          }
        }
      }
    }
  }
  if {$problem eq "" && $end != $chain} {
    set problem "ends at scan_out\[$end\]"
  }
  set after [expr {$inversions - $held}]
  if {$problem eq "" && $after % 2 != 0} {
    set problem "scan_out\[$chain\] shows its last flop $last inverted ($after inversions after the flop)"
  }
  if {$problem eq ""} {
    puts "PASS chain $chain: $flops flops, $lockups lockup latches, $held inversions to the last flop $last and $after after it to scan_out\[$chain\]"
  } else {
    puts "FAIL chain $chain: $problem"
  }
  incr on_chains $flops
  puts $table "$chain $flops $lockups $held"
}
close $table

if {$on_chains == $scan_flops} {
  puts "PASS every one of $scan_flops scan flops is on a chain"
} else {
  puts "FAIL $on_chains of $scan_flops scan flops are on chains"
}
