# Routed top at one corner (REPORT_CORNER): failing endpoints and electrical violations
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
set corner $::env(REPORT_CORNER)
foreach library $::env(LIB_FILES) {
  if {[string match *ege_slice_slow.lib $library]} {
    set library [string map [list ege_slice_slow.lib ege_slice_$corner.lib] $library]
  }
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

set report [open $::env(REPORTS_DIR)/eco_$corner.rpt w]
puts $report "ege_top routed, $corner corner, extracted parasitics (ps)"
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set failing {}
  foreach side {max min} {
    lappend failing [llength [find_timing_paths -path_delay $side -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  puts $report [format "%-6s setup WNS %7.1f  %5d endpoints  hold WNS %6.1f  %5d endpoints" $mode \
    [sta::worst_slack -max] [lindex $failing 0] [sta::worst_slack -min] [lindex $failing 1]]
}
puts $report [format "max slew violations %d, max capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
report_check_types -max_slew -max_capacitance -violators -digits 1 \
  > $::env(REPORTS_DIR)/eco_${corner}_electrical.rpt
