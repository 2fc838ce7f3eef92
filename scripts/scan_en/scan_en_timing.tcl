# scan_en into every SE pin at the shift period, one level and corner a session
sta::set_thread_count $::env(SCAN_EN_THREADS)
set level $::env(SCAN_EN_LEVEL)
set corner $::env(SCAN_EN_CORNER)
set out $::env(SCAN_EN_OUT)
set failures {}

foreach library $::env(SCAN_EN_LIBS) {
  read_liberty $library
}

# netlists and parasitics
# The flat design reads the top's SPEF first, as flat timing does, so that
# the nets through the slice pins are joined.
if {$level eq "flat"} {
  read_verilog $::env(SCAN_EN_SLICE_NETLIST)
  read_verilog $::env(SCAN_EN_TOP_NETLIST)
  link_design ege_top
  read_spef $::env(SCAN_EN_TOP_SPEF)
  foreach slice [get_cells -filter "ref_name == ege_slice" *] {
    read_spef -path [get_full_name $slice] $::env(SCAN_EN_SLICE_SPEF)
  }
  set sdc constraints/ege_top.sdc
} else {
  read_verilog $::env(SCAN_EN_NETLIST)
  link_design $level
  read_spef $::env(SCAN_EN_SPEF)
  set sdc constraints/$level.sdc
}

set ::SIGNOFF_MODE $::env(SCAN_EN_MODE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SRAM arcs get the slice's 10%, which the top's constraints cannot name
if {$level eq "flat"} {
  set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# endpoints: SE of every scan flop and clock gate, and at the top the
# slices' scan_en pins, which their timing views check against clk
set endpoints [get_pins -hierarchical */SE]
if {$level eq "ege_top"} {
  set endpoints [concat $endpoints [get_pins -of_objects [get_cells -filter "ref_name == ege_slice" *] \
    -filter "name == scan_en"]]
}
if {![llength $endpoints]} {
  lappend failures "no SE pin found"
}

# one path from scan_en to each endpoint
# The clock gates' SE pins also take the reset, so only paths from the port count.
set counts [dict create flop 0 gate 0 slice 0]
foreach pin $endpoints {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq "ege_slice"} {
    dict incr counts slice
  } elseif {[string match ICG* $ref]} {
    dict incr counts gate
  } else {
    dict incr counts flop
  }
}
set untimed {}
close [open $out/paths.rpt w]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -from [get_ports scan_en] -to $endpoints \
    -group_path_count [expr {2 * [llength $endpoints]}] -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack]
  set timed [dict create]
  foreach path $paths {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
  foreach pin $endpoints {
    if {![dict exists $timed [get_full_name $pin]]} {
      lappend untimed "[get_full_name $pin] $check"
    }
  }
  if {![llength $paths]} {
    set worst($check) ""
    lappend failures "no $check path from scan_en"
    continue
  }
  set path [lindex $paths 0]
  set worst($check) [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  if {[lindex $worst($check) 0] < 0} {
    lappend failures [format "%s %.1f ps at %s" $check {*}$worst($check)]
  }
  # report_checks frees the paths found above, so none is read after it
  report_checks -path_delay $side -from [get_ports scan_en] -to [get_pins [lindex $worst($check) 1]] \
    -format full_clock_expanded -digits 1 >> $out/paths.rpt
}

if {[llength $untimed]} {
  set file [open $out/untimed.txt w]
  puts $file [join $untimed "\n"]
  close $file
  lappend failures "[llength $untimed] SE checks untimed, first [lindex $untimed 0]"
}

# report
set file [open $out/scan_en.rpt w]
puts $file [format "%s %s mode %s: %d flop SE pins, %d clock-gate SE pins, %d slice scan_en pins" \
  $level $corner $::SIGNOFF_MODE [dict get $counts flop] [dict get $counts gate] [dict get $counts slice]]
foreach check {setup hold} {
  if {$worst($check) ne ""} {
    puts $file [format "worst %s slack %.1f ps at %s" $check {*}$worst($check)]
  }
}
if {[llength $failures]} {
  puts $file "FAIL $level $corner: [join $failures {; }]"
} else {
  puts $file [format "PASS %s %s: setup %.1f ps, hold %.1f ps" $level $corner \
    [lindex $worst(setup) 0] [lindex $worst(hold) 0]]
}
close $file
