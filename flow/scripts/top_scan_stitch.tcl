# Top scan flops onto the chains, behind the heads of each area
# The heads were inserted before global placement (top_scan_heads.tcl): each
# chain leaves the east slice and visits the areas from east to west, and in
# each area its flops go between the head and whatever the head drove.
source [file join [file dirname [info script]] top_areas.tcl]
source [file join [file dirname [info script]] top_scan_common.tcl]

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns from east to west, down one column and up the next, so that a
# chain enters an area on its east side and leaves it on its west side.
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
  set east [tcl::mathfunc::max {*}$xs]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set index [expr {($east - $x) / $column}]
    set along [expr {$index % 2 ? $y : -$y}]
    lappend keyed [list $index $along [expr {-$x}] $inst]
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

set areas [strip_areas]
set area_names [list west_block]
for {set k 1} {$k < [llength $areas] - 1} {incr k} {
  lappend area_names "channel_[expr {$k - 1}]_$k"
}
lappend area_names east_block

# Each flop stitches in its region's area. A flop without a region goes to the
# nearest area that its chains visit.
proc visited_areas {chain areas} {
  set indexes {}
  for {set index 0} {$index < [llength $areas]} {incr index} {
    if {[[ord::get_db_block] findInst "scan_head_${chain}_$index"] ne "NULL"} {
      lappend indexes $index
    }
  }
  return $indexes
}

set chains {}
foreach {domain flops} [scan_flops_by_domain] {
  set visits [visited_areas [lindex [scan_chains_of $domain] 0] $areas]
  if {[llength $flops] && ![llength $visits]} {
    utl::error FLW 965 "$domain has scan flops but its chains have no heads"
  }
  set by_area [dict create]
  foreach inst $flops {
    set index [lsearch -index 2 $areas [$inst getGroup]]
    if {[$inst getGroup] eq "NULL" || $index ni $visits} {
      set x [lindex [centre $inst] 0]
      set best {}
      foreach candidate $visits {
        lassign [lindex $areas $candidate] low high
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set index $best
    }
    dict lappend by_area $index $inst
  }

  # As in the slice, the core flops of an area go in bands of equal count on
  # chains 0 to 6, chain 0 lowest, and the ring flops on chain 7, so that no
  # chain mixes clock domains.
  set domain_chains [scan_chains_of $domain]
  dict for {index members} $by_area {
    set by_height [lsort -integer -index 0 [lmap inst $members {list [lindex [centre $inst] 1] $inst}]]
    set bands [llength $domain_chains]
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * [llength $by_height] / $bands}]
      set last [expr {($band + 1) * [llength $by_height] / $bands - 1}]
      set chosen [lmap item [lrange $by_height $first $last] {lindex $item 1}]
      dict set chains [lindex $domain_chains $band] $index [serpentine $chosen]
    }
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/top_scan_chains.txt w]
puts $report [format "%-6s %s %6s" chain [join [lmap name $area_names {format %11s $name}]] total]
foreach chain [lsort -integer [dict keys $chains]] {
  set counts {}
  set length 0
  for {set index 0} {$index < [llength $areas]} {incr index} {
    set flops [expr {[dict exists $chains $chain $index] ? [dict get $chains $chain $index] : {}}]
    lappend counts [llength $flops]
    if {![llength $flops]} continue
    set head [$block findInst "scan_head_${chain}_$index"]
    set previous [[$head findITerm Y] getNet]
    set sinks [lsearch -all -inline -not -exact [$previous getITerms] [$head findITerm Y]]
    if {[llength $sinks] != 1 || [llength [$previous getBTerms]]} {
      utl::error FLW 966 "scan head [$head getName] does not drive exactly one pin"
    }
    set sink [lindex $sinks 0]
    $sink disconnect
    set last [centre $head]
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
  utl::info FLW 967 [format "top scan chain %d: %d flops, %.0f um between flops" \
    $chain $total [ord::dbu_to_microns $length]]
}
close $report
