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
repair_timing -setup -skip_buffer_removal -setup_margin $::env(TREE_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
# Hold repair may use the platform's delay cells, which its list of cells
# not to use bars with the other weak cells. At the fast corner the west
# block is clocked about 110 ps after the mean arrival that the port budgets
# count from (the spine's long wires slow it less than the cells of the other
# branches), so each AXI data input needed about seven BUFx2 there: 12,432
# hold buffers in all, which packed the first 10 um beside the west pins to
# 86 to 100% (run top_r9).
set hold_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $hold_cells
settle_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
