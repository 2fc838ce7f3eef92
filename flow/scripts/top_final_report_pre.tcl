# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Threshold-voltage ECO
# Setup, slew and hold on the routed top's own extraction, by swaps that
# keep every cell's outline and pins, so the wires stay as routed. On
# top_r14 the extraction here read -67.7 ps of setup at SS, as sign-off did.
source [file join [file dirname [info script]] top_vt_swap.tcl]
set vt_spef $::env(OBJECTS_DIR)/vt_swap.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $vt_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_spef
}
set_propagated_clock [all_clocks]

set vt_block [ord::get_db_block]
foreach inst [$vt_block getInsts] {
  set vt_before([$inst getName]) [[$inst getMaster] getName]
}
vt_report_corners before
vt_repair $::env(SETUP_SLACK_MARGIN) 5.0 8
vt_report_corners after

set stream [open $::env(REPORTS_DIR)/vt_swap.rpt w]
set swapped 0
foreach inst [$vt_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$vt_before([$inst getName]) ne $master} {
    puts $stream "[$inst getName] $vt_before([$inst getName]) $master"
    incr swapped
  }
}
close $stream
utl::info FLW 1111 "$swapped cells changed threshold voltage, listed in vt_swap.rpt"
