# Routed slice at one corner (REPORT_CORNER), both modes, extracted parasitics
# One corner a session, as sign-off times it. The slow session also checks
# the reserved M6 tracks and draws the layout.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

set corner $::env(REPORT_CORNER)
set report [open $::env(REPORTS_DIR)/route_$corner.rpt w]
puts $report "ege_slice routed, $corner corner, extracted parasitics (ps)"

# register, clock gate and SRAM clock pins, and the inputs of the tree's buffers
proc clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
  }
  foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    lappend pins {*}[get_pins -of_objects $cell -filter "name =~ *clk"]
  }
  foreach cell [get_cells clkbuf_*] {
    lappend pins [get_pins -of_objects $cell -filter "name == A"]
  }
  return $pins
}

foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts $report [format "%-6s setup WNS %8.1f  TNS %10.1f  hold WNS %7.1f" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/route_${corner}_${mode}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $::env(REPORTS_DIR)/route_${corner}_${mode}_hold.rpt
}

# clock tree: skew, insertion and the slew at every clock pin and tree buffer input
report_clock_skew -setup > $::env(REPORTS_DIR)/route_${corner}_skew.rpt
set worst 0
set worst_pin ""
foreach pin [clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "clock slew %.1f at %s" $worst $worst_pin]
close $report

if {$corner eq "slow"} {
  # Reserved M6 tracks: no shape within 0.048 um of y = 0.016 + 0.192 j
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  set blocking {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia] || [$box getTechLayer] ne $m6} continue
        set low [$box yMin]
        set high [$box yMax]
        set j [expr {int(floor(($low - 64) / 192.0)) + 1}]
        if {16 + 192 * $j - 48 < $high} {
          lappend blocking "[$net getName] [ord::dbu_to_microns $low]-[ord::dbu_to_microns $high]"
        }
      }
    }
  }
  set report [open $::env(REPORTS_DIR)/route_reserved.rpt w]
  puts $report "[llength $blocking] signal shapes on or beside a reserved M6 track"
  foreach item [lrange $blocking 0 19] {
    puts $report "  $item"
  }
  close $report

  save_image -resolution 0.1 -display_option {Blockages/Routing false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(REPORTS_DIR)/route.png

  if {[llength $blocking]} {
    utl::error FLW 981 "[llength $blocking] signal shapes on or beside a reserved M6 track"
  }
}
