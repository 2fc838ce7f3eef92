# Top scan flops onto the chains that run through the slices
source [file join [file dirname [info script]] top_areas.tcl]

set block [ord::get_db_block]
set core_chains 7

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns from west to east, up one column and down the next, so that a
# chain enters an area on its west side and leaves it on its east side.
proc serpentine {flops} {
  if {![llength $flops]} {
    return {}
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column [expr {max(1000, int(sqrt(3.0 * $width * $height / [llength $flops])))}]
  set west [tcl::mathfunc::min {*}$xs]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set index [expr {($x - $west) / $column}]
    set along [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $along $x $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}]
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# slices and areas, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
set areas [strip_areas]
set area_names [list west_block]
for {set k 1} {$k < [llength $slices]} {incr k} {
  lappend area_names "channel_[expr {$k - 1}]_$k"
}
lappend area_names east_block

# Scan flops by area and domain. Synchronizer flops were left plain by the
# scan swap, so no chain can end on a first stage.
set core [lrepeat [llength $areas] {}]
set ring [lrepeat [llength $areas] {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set area [lsearch -exact $areas [nearest_area $areas [lindex [centre $inst] 0]]]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk { lset core $area end+1 $inst }
    ring_clk { lset ring $area end+1 $inst }
    default { utl::error FLW 991 "[$inst getName] is clocked from '$root', neither clk nor ring_clk" }
  }
}

# The chain-i pin that each area's flops are placed in front of: the next
# slice's scan_in, and for the east block the scan_out port buffer, which
# buffer_ports inserted ahead of global placement.
set sinks {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set row {}
  foreach slice $slices {
    lappend row [$slice findITerm "scan_in\[$chain\]"]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [lindex [[$port getNet] getITerms] 0]
  if {[llength [[$port getNet] getITerms]] != 1 || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    utl::error FLW 992 "scan_out\[$chain\] has no port buffer"
  }
  lappend row [[$buffer getInst] findITerm A]
  lappend sinks $row
}

# As in the slice, the core flops of an area go in bands of equal count on
# chains 0 to 6, chain 0 lowest, and its ring flops on chain 7, so that no
# chain mixes clock domains.
set chains [lrepeat [expr {$core_chains + 1}] [lrepeat [llength $areas] {}]]
for {set area 0} {$area < [llength $areas]} {incr area} {
  set by_height [lsort -integer -index 0 [lmap inst [lindex $core $area] {list [lindex [centre $inst] 1] $inst}]]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_height] / $core_chains}]
    set last [expr {($chain + 1) * [llength $by_height] / $core_chains - 1}]
    set band [lmap item [lrange $by_height $first $last] {lindex $item 1}]
    lset chains $chain $area [serpentine $band]
  }
  lset chains $core_chains $area [serpentine [lindex $ring $area]]
}

# stitch
# Each area's flops go between the net that reaches the area from the west
# and the pin that leaves it to the east.
set report [open $::env(REPORTS_DIR)/top_scan_chains.txt w]
puts $report [format "%-6s %s %6s" chain [join [lmap name $area_names {format %11s $name}]] total]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set counts {}
  set length 0
  foreach flops [lindex $chains $chain] sink [lindex $sinks $chain] {
    lappend counts [llength $flops]
    if {![llength $flops]} continue
    set previous [$sink getNet]
    $sink disconnect
    set last [centre [lindex $flops 0]]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
      set here [centre $inst]
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      set last $here
    }
    $sink connect $previous
  }
  set total [tcl::mathop::+ {*}$counts]
  puts $report [format "%-6d %s %6d" $chain [join [lmap count $counts {format %11d $count}]] $total]
  utl::info FLW 993 [format "top scan chain %d: %d flops, %.0f um between flops" \
    $chain $total [ord::dbu_to_microns $length]]
}
close $report
