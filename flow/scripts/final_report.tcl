# Final report at every corner

# Read each corner's own parasitics, extracted as for sign-off. The platform's
# report before this reads one nominal file for every corner.
source $::env(FLOW_COMMON_DIR)/extract_corners.tcl
extract_corners 6_final $::env(RESULTS_DIR)/6_final.odb

# Read the constraints again, so that the port budgets count from the clock
# arrivals with these parasitics, as in sign-off
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_slack "Final"
