# Final area and threshold-voltage check

set target_utilization 58.0
set utilization_tolerance 1.0

set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

set database $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
if {![file exists $database]} {
  puts "FAIL  $database is missing"
  exit 1
}
puts "Checking $database"
read_db $database
set block [ord::get_db_block]

# Swap every ASAP7 cell to its SLVT flavour where BAD_INPUT asks for it, to
# show that the share check fails
if {[info exists ::env(BAD_INPUT)] && $::env(BAD_INPUT) eq "slvt"} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
      set master [$db findMaster ${stem}SL]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  puts "note: BAD_INPUT=slvt swapped $swapped cells to SLVT"
}

# Add up the standard cells, fillers apart. Taps count in the area but not
# in the share of cells.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  puts "FAIL  no standard cells in $database"
  exit 1
}

# Utilization against the target
set units [$block getDbUnitsPerMicron]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (%.0f um2 of cells in a core of %.0f um2), target %.1f%% within %.1f points" \
     $utilization [expr {$cell_area / $units / $units}] [expr {$core_area / $units / $units}] \
     $target_utilization $utilization_tolerance]

# SLVT share on ASAP7
if {[string match asap7* $::env(PLATFORM)]} {
  set share [expr {100.0 * $slvt_cells / $cells}]
  verdict [expr {$share <= 32.0}] [format "SLVT share %.1f%% (%d of %d cells), at most 32%%" $share $slvt_cells $cells]
}

puts "final_area: [expr {$failures == 0 ? "pass" : "FAIL"}]"
exit [expr {$failures > 0}]
