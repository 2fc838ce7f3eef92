# Slice clock tree, after the builder

# SRAM clock pins
# Each pin joins the nearest leaf of the ungated register tree of its own
# clock: a tree buffer that clocks flops directly and reaches the clock port
# through tree buffers alone.
proc clock_port {inst} {
  while {$inst ne "NULL"} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return ""
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst [clock_port $inst]]
      break
    }
  }
}

proc clock_buffer_beside {driver name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, driven from
# the net that drives the nearest register leaf of its clock. Hung on that
# leaf itself, the SRAM's pins and wire took the leaf's flops to 64 ps of
# slew at typical in the second routed run.
set groups [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  dict lappend groups [list [[$iterm getInst] getName] $root] $iterm
}
set index 0
dict for {key pins} $groups {
  lassign $key sram_name root
  set sram [$block findInst $sram_name]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest NULL
  set best 0
  foreach leaf $leaves {
    lassign $leaf inst port
    if {$port ne $root} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 972 "no register tree leaf of $root for $sram_name"
  }

  # at the end of the row beside the pins
  set box [$sram getBBox]
  set west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  set x ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} continue
    if {$west && [$row_box xMax] <= [$box xMin]} {
      set end [expr {[$row_box xMax] - [[$nearest getMaster] getWidth]}]
      if {$x eq "" || $end > $x} {
        set x $end
      }
    } elseif {!$west && [$row_box xMin] >= [$box xMax]} {
      if {$x eq "" || [$row_box xMin] < $x} {
        set x [$row_box xMin]
      }
    }
  }
  if {$x eq ""} {
    utl::error FLW 969 "no row beside the clock pins of $sram_name"
  }
  set net [clock_buffer_beside $nearest clkbuf_sram_$index $x $pin_y]
  foreach iterm $pins {
    $iterm connect $net
  }
  utl::info FLW 973 [format "%s clock pins on clkbuf_sram_%d, beside %s (%.1f um away)" $sram_name \
    $index [$nearest getName] [ord::dbu_to_microns $best]]
  incr index
}

# Tree nets over the slew target
# A tree net over its target at the slow corner on placement estimates is
# split: a twin of its driver, on the same input net, takes the half of its
# pins away from the driver. The targets are 70 ps at a clock pin and 50 ps
# at a tree buffer's input. In the second routed run the routed slew at
# typical was 0.73 times the estimate at the clock pins and 1.09 times on the
# trunk, whose wires the estimates undercount, so they come to about 51 and
# 55 ps.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set splits 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set over {}
  foreach cell [get_cells clkbuf_*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    set excess -1.0
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      set target [expr {[string match clkbuf_* [get_name [get_cells -of_objects $pin]]] ? 50.0 : 70.0}]
      set worst [expr {max($worst, $slew)}]
      set excess [expr {max($excess, $slew - $target)}]
      lappend sinks [sta::sta_to_db_pin $pin]
    }
    if {$excess > 0 && [llength $sinks] > 1} {
      lappend over [list [sta::sta_to_db_inst $cell] $sinks $worst]
    }
  }
  if {![llength $over]} break

  foreach entry $over {
    lassign $entry driver sinks worst
    lassign [$driver getLocation] driver_x driver_y
    set places {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $iterm $x $y]
    }
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set places [lsort -real -index $axis $places]
    set half [expr {[llength $places] / 2}]
    set low [lrange $places 0 [expr {$half - 1}]]
    set high [lrange $places $half end]
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set middle [lindex $places $half $axis]
    set moved [expr {$driver_at < $middle ? $high : $low}]

    set sum_x 0
    set sum_y 0
    foreach place $moved {
      set sum_x [expr {$sum_x + [lindex $place 1]}]
      set sum_y [expr {$sum_y + [lindex $place 2]}]
    }
    set count [llength $moved]
    set net [clock_buffer_beside $driver clkbuf_split_$splits \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach place $moved {
      set iterm [lindex $place 0]
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 974 [format "%s split at %.1f ps: %d of %d pins to clkbuf_split_%d" \
      [$driver getName] $worst $count [llength $places] $splits]
    incr splits
  }
}
utl::info FLW 970 "$splits clock tree nets split"

# Port budgets follow the tree
# The SDC is read again once the tree is final, so that every port delay
# counts from the mean clock arrival at the registers.
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners, then legal placement again
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
