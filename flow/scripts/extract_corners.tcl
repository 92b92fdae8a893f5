# Extraction and slack at every timing corner

# Extract a routed database once, write RESULTS_DIR/STEM.CORNER.spef for the
# slow, typical and fast corners, and read each of the session's corners from
# its own file. IHP's rules are nominal only, so VTX_RCX_SCALE gives the
# capacitance factor of the slow and fast corners, as sign-off takes it.
proc extract_corners {stem database} {
  set rules $::env(RCX_RULES)
  if {![file exists $rules]} {
    utl::error FLW 953 "Extraction rules $rules are missing."
  }

  # Give each cut layer the technology LEF's resistance. The platform's
  # setRC.tcl overwrites them in the session (IHP: 2 ohms a via for the LEF's
  # 20), and sign-off extracts with the LEF's. Where the LEF has none (ASAP7),
  # setRC.tcl's values stand, and sign-off uses the same.
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set cuts [$layer getName] [$layer getResistance]
    }
  }
  set stream [open $::env(TECH_LEF)]
  set layer ""
  foreach line [split [read $stream] \n] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[dict exists $cuts $layer] && [regexp {^\s*RESISTANCE\s+([-\d.eE+]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $stream

  # Extract at nominal RC in a session of its own. A second extraction in
  # one session crashed openroad on run F3's IHP database, and a session that
  # extracts writes the RC into any database that it saves.
  set nominal $::env(RESULTS_DIR)/$stem.typical.spef
  set script $::env(OBJECTS_DIR)/extract_$stem.tcl
  set stream [open $script w]
  puts $stream [list read_db $database]
  puts $stream [list set cuts $cuts]
  puts $stream {dict for {layer ohms} $cuts { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }}
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $rules]
  puts $stream [list write_spef $nominal]
  close $stream
  file delete $nominal
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr} message]
      || ![file exists $nominal]} {
    utl::error FLW 957 "Extraction of $database failed: $message"
  }

  # Copy it for the slow and fast corners with the capacitance unit scaled
  set scales [dict create slow 1 fast 1]
  if {[env_var_exists_and_non_empty VTX_RCX_SCALE]} {
    set scales [dict merge $scales $::env(VTX_RCX_SCALE)]
  }
  dict for {corner scale} $scales {
    set input [open $nominal]
    set output [open $::env(RESULTS_DIR)/$stem.$corner.spef w]
    set scaled 0
    while {!$scaled && [gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
      }
      puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    if {!$scaled} {
      utl::error FLW 954 "$nominal has no C_UNIT line."
    }
  }

  # Read each corner of the session
  foreach corner $::env(CORNERS) {
    set file $::env(RESULTS_DIR)/$stem.$corner.spef
    if {![file exists $file]} {
      utl::error FLW 955 "No parasitics for the $corner corner ($file)."
    }
    read_spef -corner $corner $file
    utl::info FLW 956 "Read $file into the $corner corner."
  }
}

# Report setup and hold of each corner, and hold on the port paths
proc report_corner_slack {label} {
  set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
  foreach corner $::env(CORNERS) {
    utl::info FLW 974 [format "%s, %s corner: setup WNS %.4f %s, TNS %.3f %s, hold WNS %.4f %s." $label $corner \
      [worst_slack -max -corner $corner] $unit [total_negative_slack -max -corner $corner] $unit \
      [worst_slack -min -corner $corner] $unit]
  }

  # Take each search's slacks before the next one, which frees its paths
  set port_hold {}
  foreach side {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach path [find_timing_paths -path_delay min $side $ports] {
      lappend port_hold [get_property $path slack]
    }
  }
  utl::info FLW 973 [format "%s: setup misses at %d endpoints, hold at %d, port paths' hold WNS %.4f %s." $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [tcl::mathfunc::min {*}$port_hold] $unit]
}
