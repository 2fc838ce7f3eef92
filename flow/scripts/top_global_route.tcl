# Top global route
# The flow's own stage ends each incremental pass with a congestion check that
# stops it, and legalizes repair buffers outside their areas' regions. The top
# runs this stage instead: route, repair at both corners on the global routes,
# route the changes, and write the guides.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source [file join [file dirname [info script]] top_areas.tcl]

pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Each area's clock leaves levelled on the global routes (top_clock_leaves.tcl)
source [file join [file dirname [info script]] top_clock_leaves.tcl]
clock_leaf_balance $::env(CLOCK_LEAF_TOLERANCE) $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_LEAF_PASSES) $::env(CLOCK_LEAF_QUANTILE)
report_worst_slack -max
report_worst_slack -min

# Delay cells on paths that miss setup on the global routes step down while
# their pins keep 5 ps of hold slack at every corner (top_hold_cells.tcl),
# here ahead of detailed routing: done by the ECO on the routed top (run
# top_r12e), the same step took setup from -115.4 to -34.7 ps, but the
# incremental route of the changed nets took the router's violations from
# 813 to 2,482. The smaller cells stand in the larger ones' places.
source [file join [file dirname [info script]] top_hold_cells.tcl]
hold_step_down 5.0
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes
# repair_design on the global routes of run top_r5 had not finished its first
# pass over 72,238 nets after 15 minutes, so only timing is repaired here:
# slew and capacitance were repaired at placement and after the tree. In run
# top_r9b repair_timing alone had not finished its first move after 40 CPU
# minutes either, so SKIP_INCREMENTAL_REPAIR leaves the repair to an ECO on
# the routed top.
if {!$::env(SKIP_INCREMENTAL_REPAIR)} {
  global_route -start_incremental
  repair_timing -setup -skip_buffer_removal -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  settle_cells
  detailed_placement
  utl::info FLW 994 "placement violations [check_placement -verbose]"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
}

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
report_metrics 5 "global route"
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(POST_GLOBAL_ROUTE_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
