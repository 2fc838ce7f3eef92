# Clock skew between the registers on either side of each slice boundary, one corner a session
sta::set_thread_count $::env(FLAT_THREADS)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set limit $::env(BOUNDARY_SKEW_LIMIT_PS)
set expected_slices $::env(BOUNDARY_SKEW_SLICES)
set failures {}

# libraries of this corner
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# both netlists, the slice defined once
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ege_top

# parasitics
# The top's SPEF goes first, as for flat timing, so that the nets that cross
# a slice edge are joined.
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == ege_slice" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# func mode, clocks propagated through both trees
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
sta::worst_slack_cmd max

# pin sides from the slice's placed pins
set def [open $::env(FLAT_SLICE_DEF)]
set width ""
set section 0
set name ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $line -> x0 x1]} {
    set width [expr {$x1 - $x0}]
    set middle [expr {($x0 + $x1) / 2.0}]
  } elseif {[regexp {^PINS } $line]} {
    set section 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$section && [regexp {^\s*- (\S+) } $line -> name]} {
    continue
  } elseif {$section && $name ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) -?\d+ \)} $line -> x]} {
    set side($name) [expr {$x < $middle ? "west" : "east"}]
    set name ""
  }
}
close $def
if {$width eq "" || ![array size side]} {
  lappend failures "no placed pins read from $::env(FLAT_SLICE_DEF)"
}

# clock arrival at a register's clock pin
# The latest arrival of the rising edge of clk, as the route report reads it.
# Registers on ring_clk get none and are counted apart.
proc clock_arrival {pin} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\mclk \^ \(clock} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

# A startpoint or endpoint is taken to its instance's clock pin. Ports have
# none. ASAP7's clock gates do not mark CLK as a register clock, so the pin
# name is the fallback, and such a pin is kept apart as a gate.
proc register_clock {pin} {
  global clock_of arrival_of kind
  set key [get_full_name $pin]
  if {[info exists clock_of($key)]} {
    return $clock_of($key)
  }
  set clock ""
  if {![$pin is_top_level_port]} {
    set instance [$pin instance]
    set clock_kind register
    foreach candidate [get_pins -quiet -of_objects $instance] {
      if {[get_property $candidate is_register_clock]} {
        set clock $candidate
        break
      }
    }
    if {$clock eq ""} {
      set clock_kind [expr {[string match ICG* [get_property $instance ref_name]] ? "gate" : "macro"}]
    }
    foreach pin_name {CLK clk} {
      if {$clock eq ""} {
        set found [$instance find_pin $pin_name]
        if {$found ne "NULL"} {
          set clock $found
        }
      }
    }
  }
  if {$clock ne ""} {
    set clock_name [get_full_name $clock]
    if {![info exists arrival_of($clock_name)]} {
      set arrival_of($clock_name) [clock_arrival $clock]
    }
    set clock $clock_name
    set kind($clock) $clock_kind
  }
  set clock_of($key) $clock
  return $clock
}

# one side of a port: clock pins with a clk arrival, the rest counted
proc side_registers {pins} {
  global arrival_of counts
  set registers {}
  foreach pin $pins {
    set clock [register_clock $pin]
    if {$clock eq ""} {
      incr counts(port)
    } elseif {$arrival_of($clock) eq ""} {
      incr counts(other_clock)
    } else {
      lappend registers $clock
    }
  }
  return [lsort -unique $registers]
}

proc extremes {registers} {
  global arrival_of
  set low [lindex $registers 0]
  set high $low
  foreach register $registers {
    if {$arrival_of($register) < $arrival_of($low)} {
      set low $register
    }
    if {$arrival_of($register) > $arrival_of($high)} {
      set high $register
    }
  }
  return [list $low $high]
}

# With BOUNDARY_SKEW_DUMP=1 every port's launching and capturing registers
# and their arrivals go to pairs.txt, with each slice's clk pin arrival read
# at the first cells behind it, for scripts/flat_timing/skew_plan.py.
set dump ""
if {[info exists ::env(BOUNDARY_SKEW_DUMP)] && $::env(BOUNDARY_SKEW_DUMP) eq "1"} {
  set dump [open $out/pairs.txt w]
  foreach slice $slices {
    set name [get_full_name $slice]
    set late ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set time [clock_arrival $pin]
      if {$time ne "" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    puts $dump "pin $name $late"
  }
}

# slice instances
set names {}
foreach slice $slices {
  lappend names [get_full_name $slice]
}
set names [lsort -dictionary $names]
for {set index 0} {$index < $expected_slices} {incr index} {
  if {"u_slice_$index" ni $names} {
    lappend failures "no slice instance u_slice_$index"
  }
}
if {[llength $names] != $expected_slices} {
  lappend failures "[llength $names] slice instances, not $expected_slices"
}

# Clocks, resets and scan stay out. The scan ports are timed only in shift
# mode, and this check runs in func.
set excluded {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}

# pairs through every data port
# Every launching register in the fan-in of a port reaches every capturing
# register in its fan-out through that port, so each port adds the cross
# product of its two sides, and its largest skew comes from their extremes.
# A lane has no register inside, so both of its sides are outside the slice.
array set counts {port 0 other_clock 0 open 0 ports 0}
set start [clock seconds]
foreach name $names {
  foreach boundary {west east} {
    foreach class {direct lane gate} {
      set pairs($name,$boundary,$class) 0
      set worst($name,$boundary,$class) ""
    }
  }
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {[regexp $excluded $port]} continue
    if {![info exists side($port)]} {
      lappend failures "$name/$port has no placed pin in the slice"
      continue
    }
    incr counts(ports)
    set boundary $side($port)
    set inside {}
    set outside {}
    set driver ""
    set net [$pin net]
    set term [$pin term]
    if {$net eq "NULL" && $term ne "NULL"} {
      set net [$term net]
    }
    if {$net ne "NULL"} {
      set leaves [$net connected_pin_iterator]
      while {[$leaves has_next]} {
        set leaf [$leaves next]
        if {![$leaf is_leaf]} continue
        if {[$leaf is_driver]} {
          set driver $leaf
        } elseif {[$leaf is_load]} {
          if {[string first $name/ [get_full_name $leaf]] == 0} {
            lappend inside $leaf
          } else {
            lappend outside $leaf
          }
        }
      }
      $leaves finish
    }
    set loads [expr {[get_property $pin direction] eq "input" ? $inside : $outside}]
    if {$driver eq "" || ![llength $loads]} {
      incr counts(open)
      continue
    }

    set launch [side_registers [sta::find_fanin_pins $loads 1 1 0 0 0 0]]
    set capture [side_registers [sta::find_fanout_pins $loads 1 1 0 0 0 0]]
    if {![llength $launch] || ![llength $capture]} {
      incr counts(open)
      continue
    }
    if {$dump ne ""} {
      puts $dump "port $name $boundary $port"
      foreach register $launch {
        puts $dump "launch $register $arrival_of($register) $kind($register)"
      }
      foreach register $capture {
        puts $dump "capture $register $arrival_of($register) $kind($register)"
      }
    }
    set lane [expr {[string first $name/ [lindex $launch 0]] != 0 && [string first $name/ [lindex $capture 0]] != 0}]
    set registers {}
    set gates {}
    foreach register $capture {
      if {$kind($register) eq "gate"} {
        lappend gates $register
      } else {
        lappend registers $register
      }
    }

    lassign [extremes $launch] early_launch late_launch
    foreach class [list [expr {$lane ? "lane" : "direct"}] gate] targets [list $registers $gates] {
      if {![llength $targets]} continue
      incr pairs($name,$boundary,$class) [expr {[llength $launch] * [llength $targets]}]
      lassign [extremes $targets] early_capture late_capture
      foreach {from to} [list $early_launch $late_capture $late_launch $early_capture] {
        set skew [expr {$arrival_of($to) - $arrival_of($from)}]
        set current $worst($name,$boundary,$class)
        if {$current eq "" || abs($skew) > abs([lindex $current 0])} {
          set worst($name,$boundary,$class) [list $skew $from $to $port]
        }
      }
    }
  }
}
set elapsed [expr {[clock seconds] - $start}]
if {$dump ne ""} {
  close $dump
}

# report and verdict
proc figure {key} {
  global pairs worst
  if {$worst($key) eq ""} {
    return [format "%8s %6d" - 0]
  }
  return [format "%8.1f %6d" [lindex $worst($key) 0] $pairs($key)]
}

set file [open $out/boundary_skew.rpt w]
puts $file "clk skew across each slice boundary, $corner corner, func mode (ps)"
puts $file ""
puts $file [format "%-10s %-5s %8s %15s %15s %15s" "" "" "" "direct" "through a lane" "clock gates"]
puts $file [format "%-10s %-5s %8s %8s %6s %8s %6s %8s %6s" slice side largest skew pairs skew pairs skew pairs]
set largest ""
set pair_lines {}
foreach name $names {
  foreach boundary {west east} {
    set current ""
    foreach class {direct lane} {
      set candidate $worst($name,$boundary,$class)
      if {$candidate ne "" && ($current eq "" || abs([lindex $candidate 0]) > abs([lindex $current 0]))} {
        set current $candidate
      }
    }
    if {$current eq ""} {
      lappend failures "$name $boundary: no register pairs found"
      set value none
    } else {
      lassign $current skew from to port
      set value [format %.1f $skew]
      lappend pair_lines [format "%-10s %-5s %8.1f  %-20s %s (%.1f) -> %s (%.1f)" $name $boundary $skew $port \
        $from $arrival_of($from) $to $arrival_of($to)]
      if {abs($skew) > $limit} {
        lappend failures [format "%s %s %.1f ps over %s ps" $name $boundary $skew $limit]
      }
      if {$largest eq "" || abs($skew) > abs($largest)} {
        set largest $skew
      }
    }
    puts $file [format "%-10s %-5s %8s %s %s %s" $name $boundary $value \
      [figure $name,$boundary,direct] [figure $name,$boundary,lane] [figure $name,$boundary,gate]]
  }
}
puts $file ""
puts $file "The pair that gives each boundary's largest skew (clock arrival in parentheses):"
foreach line $pair_lines {
  puts $file $line
}
foreach name $names {
  foreach boundary {west east} {
    if {$worst($name,$boundary,gate) ne ""} {
      lassign $worst($name,$boundary,gate) skew from to port
      set gate_lines($name,$boundary) [format "%-10s %-5s %8.1f  %-20s %s (%.1f) -> %s (%.1f)" $name $boundary $skew $port \
        $from $arrival_of($from) $to $arrival_of($to)]
    }
  }
}
puts $file ""
puts $file "The largest skew to a clock gate's enable, not judged:"
foreach name [lsort [array names gate_lines]] {
  puts $file $gate_lines($name)
}
puts $file ""
puts $file ""
puts $file "Skew is the capturing register's clock arrival minus the launching register's, at the"
puts $file "latest arrival of the rising edge of clk at their clock pins. A lane has no register in"
puts $file "the slice, so its pairs are registers outside it. The clock gates sample their enable at"
puts $file "CLK, ahead of the registers that they gate, and flat timing checks those paths, so they are"
puts $file "listed and not judged. Scan ports are left out, because this session is in func mode."
puts $file ""
puts $file "data ports $counts(ports), $counts(open) of them without a register on one side"
puts $file "ports at the far end of a path $counts(port), register pins on ring_clk $counts(other_clock)"
puts $file "clock pins timed [array size arrival_of], pair search $elapsed s"
if {![llength $failures]} {
  puts $file [format "PASS %s: largest |skew| %.1f ps, limit %s ps" $corner [expr {abs($largest)}] $limit]
} else {
  puts $file "FAIL $corner: [join $failures {; }]"
}
close $file
exit [expr {[llength $failures] ? 1 : 0}]
