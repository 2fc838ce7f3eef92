# Flat timing of ege_top and its eight slices, one corner and mode a session
sta::set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

# libraries of this corner
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# both netlists, the slice defined once
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ege_top

# parasitics
# The top's SPEF goes first. sta makes a fresh network for every net of a
# top-level SPEF, while a SPEF read under an instance path adds each port
# net to the network of the net outside the pin, so a net that crosses a
# slice edge is joined only in this order.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
set slices [get_cells -filter "ref_name == ege_slice" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# constraints of the top, clocks propagated through both trees
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# sta passes no clock edge through an integrated clock gate whose enable or
# test enable is held at 1, which in shift mode leaves every gated register
# untimed. The shift session therefore holds the scan flops' SE pins at 1 in
# place of the scan_en port, so that the gates stay free. scan_en's own paths
# into the gates are left out here, because make scan-en-timing times them
# with the port free.
set gates {}
set flops {}
if {$mode eq "shift"} {
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend gates $pin
    } else {
      lappend flops $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flops
  set_false_path -from [get_ports scan_en] -to $gates
}

# The top's constraints do not name the SRAMs, which only the slice holds.
# Their views are typical only, so their arcs get the slice's 10% here too.
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# whole design
set setup_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt

# paths through a slice pin
set boundary [get_pins -of_objects $slices]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1
set crossing {}
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  with_output_to_variable text {
    sta::report_path_ends $paths
  }
  set file [open $out/crossing_$check.rpt w]
  puts $file $text
  close $file
  set crossing_wns($check) none
  if {[llength $paths]} {
    set crossing_wns($check) [format %.1f [get_property [lindex $paths 0] slack]]
  }
  foreach path [lrange $paths 0 2] {
    lappend crossing [format "%-6s %-6s %-5s %8.1f  %s -> %s" $corner $mode $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# clock at each slice's clock pin
# The slice's clk pin is hierarchical here, so the rising edge of clk is read
# at the first cell inputs behind it.
proc clock_arrival {pin min_max} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\mclk \^ \(clock} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival)} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

set clock_pins {}
foreach slice $slices {
  set name [get_full_name $slice]
  set late ""
  set early ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
    if {![$pin is_leaf] || ![$pin is_load]} continue
    set time [clock_arrival $pin max]
    if {$time ne "" && ($late eq "" || $time > $late)} {
      set late $time
    }
    set time [clock_arrival $pin min]
    if {$time ne "" && ($early eq "" || $time < $early)} {
      set early $time
    }
  }
  if {$late eq "" || $early eq ""} {
    lappend clock_pins [format "clock %s none" $name]
  } else {
    lappend clock_pins [format "clock %s %.1f %.1f" $name $late $early]
  }
}

# nets over the slices
# FLAT_CROSSING lists the top's nets with M6 wire over a slice and its length
# (crossing_nets.tcl). Nets with less than 1 um over a slice only touch its
# edge. The stage delay runs from the latest arrival at the
# driver's inputs to the latest at its loads, so it holds the driver's
# slowdown as well as the wire.
proc worst_arrival {pin} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path ne "NULL"} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  return $arrival
}

set over_nets {}
set over_missing 0
set over_cap 0.0
set over_worst ""
set scene [sta::cmd_scene]
if {[info exists ::env(FLAT_CROSSING)] && $::env(FLAT_CROSSING) ne ""} {
  set list [open $::env(FLAT_CROSSING)]
  set file [open $out/crossing_nets.rpt w]
  puts $file [format "%-50s %8s %10s %10s" net "over um" "wire fF" "stage ps"]
  while {[gets $list line] >= 0} {
    lassign $line name length
    if {$length < 1.0} continue
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      incr over_missing
      continue
    }
    lappend over_nets $net
    set cap [expr {[sta::capacitance_sta_ui [$net wire_capacitance $scene max]]}]
    set over_cap [expr {$over_cap + $cap}]
    set driver ""
    set load ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf]} continue
      if {[$pin is_driver]} {
        set driver $pin
      } elseif {[$pin is_load]} {
        set time [worst_arrival $pin]
        if {$time ne "" && ($load eq "" || $time > $load)} {
          set load $time
        }
      }
    }
    $pins finish
    set input ""
    if {$driver ne "" && ![$driver is_top_level_port]} {
      foreach pin [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
        set time [worst_arrival $pin]
        if {$time ne "" && ($input eq "" || $time > $input)} {
          set input $time
        }
      }
    }
    set stage none
    if {$load ne "" && $input ne ""} {
      set stage [format %.1f [expr {$load - $input}]]
      if {$over_worst eq "" || $stage > $over_worst} {
        set over_worst $stage
      }
    }
    puts $file [format "%-50s %8.1f %10.2f %10s" $name $length $cap $stage]
  }
  close $list
  close $file
}

# worst paths along those nets
set over_paths {}
foreach {side check} {max setup min hold} {
  set over_wns($check) none
  if {![llength $over_nets]} continue
  set paths [find_timing_paths -path_delay $side -through $over_nets -group_path_count 3 \
    -endpoint_path_count 1 -sort_by_slack]
  with_output_to_variable text {
    sta::report_path_ends $paths
  }
  set file [open $out/over_$check.rpt w]
  puts $file $text
  close $file
  if {[llength $paths]} {
    set over_wns($check) [format %.1f [get_property [lindex $paths 0] slack]]
  }
  foreach path [lrange $paths 0 2] {
    lappend over_paths [format "%-6s %-6s %-5s %8.1f %8.1f  %s -> %s" $corner $mode $check \
      [get_property $path slack] [sta::time_sta_ui [$path data_arrival_time]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# drivers without parasitics
# A driver with no load, such as a clock tree's dummy load cell or an unread
# input, has nothing to time, so only loaded drivers count against the run. A
# name that is found as neither pin nor net counts as loaded.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set file [open $out/annotation.rpt w]
puts $file $annotation
close $file
set listed(unannotated) 0
set listed(partially) 0
regexp {Found (\d+) unannotated drivers} $annotation -> found(unannotated)
regexp {Found (\d+) partially unannotated drivers} $annotation -> found(partially)
set section ""
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  incr listed($section)
  if {$section eq "partially"} continue

  set pin [get_pins -quiet $driver]
  if {[llength $pin]} {
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
  } else {
    set net [lindex [get_nets -quiet $driver] 0]
  }
  if {[llength $pin] && ($net eq "" || $net eq "NULL")} {
    incr unloaded
  } elseif {$net ne "" && $net ne "NULL"} {
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
    if {!$loads} {
      incr unloaded
    }
  }
}
set unannotated [expr {$listed(unannotated) - $unloaded}]
set partial $listed(partially)
foreach section {unannotated partially} {
  if {![info exists found($section)] || $found($section) != $listed($section)} {
    set unannotated unread
  }
}

# unconstrained endpoints, unclocked registers, loops
check_setup -verbose > $out/check_setup.rpt

# the table row, the crossing paths, and the figures that the verdict reads
set file [open $out/summary.txt w]
puts $file [format "row   %-6s %-6s %10s %12s %10s %12s %12s %11s" $corner $mode \
  $setup_wns $setup_tns $hold_wns $hold_tns $crossing_wns(setup) $crossing_wns(hold)]
foreach line $crossing {
  puts $file "path  $line"
}
foreach line $over_paths {
  puts $file "over  $line"
}
foreach line $clock_pins {
  puts $file $line
}
puts $file "slices [llength $slices]"
if {$mode eq "shift"} {
  puts $file "note  $corner $mode: SE held at 1 on [llength $flops] scan flops, [llength $gates] clock gates left free"
}
puts $file "setup $setup_wns"
puts $file "hold $hold_wns"
puts $file "crossing_setup $crossing_wns(setup)"
puts $file "crossing_hold $crossing_wns(hold)"
puts $file "over_nets [llength $over_nets]"
puts $file "over_missing $over_missing"
puts $file [format "over_cap %.3f" [expr {$over_cap / 1000.0}]]
puts $file "over_stage [expr {$over_worst eq "" ? "none" : $over_worst}]"
puts $file "over_setup $over_wns(setup)"
puts $file "over_hold $over_wns(hold)"
puts $file "unannotated $unannotated"
puts $file "unloaded $unloaded"
puts $file "partial $partial"
close $file
