# Placed timing

# Read the constraints again. ORFS wrote its copy before the chains were
# stitched, so it lacks the bounds on the hops between clocks.
read_sdc $::env(FUNC_SDC_FILE)

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set worst [format "%.3f %s" [worst_slack -max -corner slow] $unit]
set total [format "%.1f %s" [total_negative_slack -max -corner slow] $unit]

# Report the slow corner's worst paths, with both corners loaded
set file [open $report w]
puts $file "Placed setup timing at the slow corner: WNS $worst, TNS $total"
close $file
sta::redirect_file_append_begin $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
sta::redirect_file_end

# List the worst path of each of the ten worst start points
set file [open $report a]
puts $file "\nWorst path of each of the ten worst start points"
set starts {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  if {[dict exists $starts $start]} {
    continue
  }
  dict set starts $start 1
  puts $file [format "%10.3f  %s -> %s" [get_property $path slack] $start [get_full_name [get_property $path endpoint]]]
  if {[dict size $starts] == 10} {
    break
  }
}
close $file

utl::info FLW 931 "Placed timing at the slow corner: WNS $worst, TNS $total."
