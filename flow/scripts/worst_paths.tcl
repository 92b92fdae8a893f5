# Worst setup paths at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATHS_SPEF)

# List each path's stage, cells and the half perimeter of each net on it
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0
set path_ends [find_timing_paths -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -corner slow -path_delay max]
set path_ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $path_ends] 0 9]
foreach path_end $path_ends {
  incr count
  set path [$path_end path]
  set start [get_full_name [get_property $path_end startpoint]]
  set cells {}
  set nets {}
  set length 0.0
  # The path's pins run from the endpoint back to the clock source
  foreach point [$path pins] {
    if {[get_property $point direction] eq "output"} {
      set cell [get_property [get_cells -of_objects $point] ref_name]
      lappend cells [regsub {^sg13g2_} $cell {}]
      set net [sta::sta_to_db_net [get_nets -of_objects $point]]
      if {$net ne "NULL"} {
        set box [$net getTermBBox]
        set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($units)}]
        set length [expr {$length + $hpwl}]
        lappend nets [format %.0f $hpwl]
      }
    }
    if {[get_full_name $point] eq $start} {
      break
    }
  }
  set cells [lreverse $cells]
  set nets [lreverse $nets]
  puts [format "PATH %d slack %s from %s to %s" $count [sta::format_time [$path_end slack] 3] \
    $start [get_full_name [get_property $path_end endpoint]]]
  puts [format "  %d cells, %.0f um of net half perimeter: %s" [llength $cells] $length [join $cells " "]]
  puts "  nets (um): [join $nets { }]"
}
