# Useful skew at the clock gates

# The tree step balances the gate copies' clock pins only to within a buffer
# level, and on IHP the worst setup paths after the tree lost 0.2 to 0.33 ns
# to a capture clock that arrived early. Where VTX_SKEW_BUFFER is set, each
# gate whose flops miss setup while the paths they launch have room gets up to
# VTX_SKEW_LIMIT buffers ahead of its clock pin, each counted as
# VTX_SKEW_STEP, and only as many as the paths that its flops launch can give
# up with VTX_SKEW_MARGIN to spare. Hold repair follows.
proc skew_flops {pin} {
  set flops {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend flops {*}[skew_flops [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $load lib_pin_name] eq "CLK"} {
      lappend flops $cell
    }
  }
  return $flops
}

proc worst_slack_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[info exists ::env(VTX_SKEW_BUFFER)] && $::env(VTX_SKEW_BUFFER) ne ""} {
  set margin $::env(VTX_SKEW_MARGIN)
  set step $::env(VTX_SKEW_STEP)
  estimate_parasitics -placement

  # Find each gate's setup slack into its flops and out of them
  set moves {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ $::env(VTX_GATE_PATTERN)"] {
    set flops [skew_flops [get_pins -of_objects $gate -filter "direction == output"]]
    if {[llength $flops] == 0} {
      continue
    }
    set slack_in 1e30
    set slack_out 1e30
    foreach flop $flops {
      set slack_in [expr {min($slack_in, [worst_slack_of [get_pins -of_objects $flop -filter "direction == input && lib_pin_name != CLK"]])}]
      set slack_out [expr {min($slack_out, [worst_slack_of [get_pins -of_objects $flop -filter "direction == output"]])}]
    }
    if {$slack_in < 0 && $slack_out - $margin >= $step} {
      lappend moves [list $gate $slack_in $slack_out]
    }
  }

  # Delay each by as many buffers as both sides allow
  set buffers 0
  set index 0
  foreach move $moves {
    lassign $move gate slack_in slack_out
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set count 0
    while {$count < $::env(VTX_SKEW_LIMIT) && $slack_in < 0 && $slack_out - $margin >= $step} {
      insert_buffer -buffer_cell $::env(VTX_SKEW_BUFFER) -load_pins $clock_pin \
        -buffer_name clock_skew_${index}_$count -net_name clock_skew_${index}_${count}_net
      set slack_in [expr {$slack_in + $step}]
      set slack_out [expr {$slack_out - $step}]
      incr count
      incr buffers
    }
    incr index
  }
  utl::info FLW 972 "Useful skew: [llength $moves] gates with setup misses at their flops and room behind them, delayed by $buffers buffers."
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
