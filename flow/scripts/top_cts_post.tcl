# Top clock tree, after the builder

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners. Repair buffers join their area's region
# before legalization, and buffer removal would take the channel repeaters.
source [file join [file dirname [info script]] top_areas.tcl]
repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
settle_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
