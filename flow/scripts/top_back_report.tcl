# Routed top at one corner (REPORT_CORNER), both modes, extracted parasitics
# One corner a session, with the slice's view of that corner. The slow
# session also draws the layout.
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

set report [open $::env(REPORTS_DIR)/route_$corner.rpt w]
puts $report "ege_top routed, $corner corner, extracted parasitics (ps)"
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts $report [format "%-6s setup WNS %8.1f  TNS %10.1f  hold WNS %7.1f" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/route_${corner}_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/route_${corner}_${mode}_hold.rpt
}

# clk at each slice pin against the top's registers beside the slice
# A slice's own registers are clocked later than its pin by the view's
# clock tree delay, which the views give as the range below.
set ::SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set view [open [file join [file dirname $::env(SLICE_GRT_LEF)] ege_slice_$corner.lib]]
set text [read $view]
close $view
set clk_pin [string range $text [string first {pin("clk")} $text] end]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clk_pin -> tree_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clk_pin -> tree_max
# The views and the arrival properties are both in the SDC's unit (ps).
set ::slice_tree_min $tree_min
set ::slice_tree_max $tree_max

set block [ord::get_db_block]
set top_flops {}
# The slices count among the registers, and a register's name may hold
# brackets that findInst does not match, so go through the timer's cell.
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  lappend top_flops [list $x [get_property $pin arrival_max_rise]]
}
puts $report "clk arrival: slice pin, slice pin plus view insertion (min max), top registers within 12 um of the slice (min max)"
set slices {}
foreach cell [get_cells u_slice_*] {
  if {[[$block findInst [get_full_name $cell]] getMaster] eq [[ord::get_db] findMaster ege_slice]} {
    lappend slices [get_full_name $cell]
  }
}
foreach inst [lsort $slices] {
  set pin [get_pins $inst/clk]
  set arrival [get_property $pin arrival_max_rise]
  set box [[$block findInst $inst] getBBox]
  set near {}
  foreach item $top_flops {
    lassign $item x time
    if {$x > [$box xMin] - 12000 && $x < [$box xMax] + 12000} {
      lappend near $time
    }
  }
  # Channels without stations hold no register of the top.
  set beside [expr {[llength $near] ? [format "%7.1f %7.1f" [tcl::mathfunc::min {*}$near] \
    [tcl::mathfunc::max {*}$near]] : "      -       -"}]
  puts $report [format "  %-10s %7.1f  %7.1f %7.1f  %s" $inst $arrival \
    [expr {$arrival + $::slice_tree_min}] [expr {$arrival + $::slice_tree_max}] $beside]
}
close $report

if {$corner eq "slow"} {
  save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(REPORTS_DIR)/route.png
}
