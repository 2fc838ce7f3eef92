# Threshold-voltage swaps on the routed top
# Every ASAP7 cell has the same outline and pins in R, L and SL, so a swap
# needs no placement or routing change, only a new GDS. Setup misses take
# faster cells along their paths, hold misses slower ones where setup has
# room. A swap that costs the other check its margin is taken back.

# the same cell one step faster or slower, or {} at the end of the ladder
proc vt_step {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return {}
  }
  set ladder {R L SL}
  set index [expr {[lsearch $ladder $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return {}
  }
  set name $base[lindex $ladder $index]
  if {[[ord::get_db] findMaster $name] eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
    return {}
  }
  return $name
}

proc vt_swap_master {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    utl::error FLW 1110 "$name is not as wide as [[$inst getMaster] getName]"
  }
  $inst swapMaster $master
}

# worst slack of the paths through an instance's outputs
proc output_slack {inst min_max} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      utl::error FLW 1112 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Data-path cells of each path that misses, slowest stage first
proc failing_paths {path_delay slack_max {through {}}} {
  set paths {}
  set options [expr {[llength $through] ? [list -through $through] : {}}]
  foreach path [find_timing_paths -path_delay $path_delay -slack_max $slack_max {*}$options \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set previous {}
    set stages {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      # The first point is the launching register's output, whose own
      # delay is not in the path; it comes last.
      if {![$pin is_top_level_port]} {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
        if {![[$inst getMaster] isBlock]} {
          lappend stages [list $delay $inst]
        }
      }
      set previous $arrival
    }
    set cells {}
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      if {[lindex $stage 1] ni $cells} {
        lappend cells [lindex $stage 1]
      }
    }
    lappend paths $cells
  }
  return $paths
}

# One round of swaps in one direction. Each path gives up to per_path cells
# that can still step, slowest stage first; a cell to be slowed needs guard
# and 2 ps more of setup slack at its outputs. After the round a swap goes
# back where its outputs keep less than guard on the other check and less
# than before.
proc vt_round {direction paths per_path guard} {
  set other [expr {$direction eq "faster" ? "min" : "max"}]
  set taken {}
  foreach cells $paths {
    set count 0
    foreach inst $cells {
      if {$count >= $per_path} break
      if {[dict exists $taken $inst]} {
        incr count
        continue
      }
      set master [[$inst getMaster] getName]
      set next [vt_step $master $direction]
      if {$next eq ""} continue
      set slack [output_slack $inst $other]
      if {$direction eq "slower" && $slack < $guard + 2.0} continue
      dict set taken $inst [list $master $slack]
      incr count
    }
  }
  dict for {inst before} $taken {
    vt_swap_master $inst [vt_step [lindex $before 0] $direction]
  }
  set undone 0
  dict for {inst before} $taken {
    lassign $before master slack
    set now [output_slack $inst $other]
    if {$now < $guard && $now < $slack} {
      vt_swap_master $inst $master
      incr undone
    }
  }
  return [list [expr {[dict size $taken] - $undone}] $undone]
}

# Drivers of the nets whose pins are over the slew limit
proc slew_drivers {} {
  set report [file join $::env(OBJECTS_DIR) vt_swap_slew.rpt]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::error FLW 1113 "slew report names $name, which is no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && ![[$driver getMaster] isBlock] && $driver ni $drivers} {
        lappend drivers $driver
      }
    }
  }
  return $drivers
}

# Worst and total slack from the paths themselves. After a round of swaps
# sta::worst_slack read -3,526 ps on top_r14 where every reported path met
# setup, so the figures here come from find_timing_paths.
proc path_slack {min_max args} {
  set worst 1e9
  set total 0.0
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0 {*}$args] {
    set total [expr {$total + [get_property $path slack]}]
  }
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [list $worst $total]
}

# setup and hold at each corner, and the slew pins
proc vt_report_corners {when} {
  foreach corner $::env(CORNERS) {
    lassign [path_slack max -corner $corner] setup setup_total
    lassign [path_slack min -corner $corner] hold hold_total
    utl::report [format "%-8s %-4s setup WNS %7.1f TNS %9.1f  hold WNS %6.1f TNS %8.1f" $when $corner \
      $setup $setup_total $hold $hold_total]
  }
  utl::report [format "%-8s max slew violations %d" $when [sta::max_slew_violation_count]]
}

# Setup first, a few cells a path at a time, then the paths through the
# slices' pins to a margin of their own, then slew, then hold
proc vt_repair {setup_margin hold_margin rounds boundary_pins boundary_margin} {
  set swaps 0
  foreach {name margin through} [list setup $setup_margin {} boundary $boundary_margin $boundary_pins] {
    for {set round 1} {$round <= $rounds} {incr round} {
      set paths [failing_paths max $margin $through]
      if {![llength $paths]} break
      lassign [vt_round faster $paths 2 $hold_margin] kept undone
      incr swaps $kept
      lassign [path_slack max] setup setup_total
      utl::report [format "%s round %d: %d paths, %d cells a step faster, %d taken back; WNS %.1f TNS %.1f hold WNS %.1f" \
        $name $round [llength $paths] $kept $undone $setup $setup_total [lindex [path_slack min] 0]]
      if {!$kept} break
    }
  }
  for {set round 1} {$round <= 2} {incr round} {
    set drivers [slew_drivers]
    if {![llength $drivers]} break
    lassign [vt_round faster [lmap driver $drivers {list $driver}] 1 $hold_margin] kept undone
    incr swaps $kept
    utl::report [format "slew round %d: %d drivers, %d a step faster, %d taken back; %d slew pins left" \
      $round [llength $drivers] $kept $undone [sta::max_slew_violation_count]]
    if {!$kept} break
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [failing_paths min $hold_margin]
    if {![llength $paths]} break
    lassign [vt_round slower $paths 2 $setup_margin] kept undone
    incr swaps $kept
    utl::report [format "hold round %d: %d paths, %d cells a step slower, %d taken back; hold WNS %.1f setup WNS %.1f" \
      $round [llength $paths] $kept $undone [lindex [path_slack min] 0] [lindex [path_slack max] 0]]
    if {!$kept} break
  }
  return $swaps
}
