# Reserved M6 tracks for the signals that cross the slices
# The repeaters of a signal used to sit at the height of its slice pins, all
# in the band between the slices' SRAM rows, so every crossing wanted the few
# reserved tracks in that band (457,785 of global-route overflow). Each signal
# now gets one reserved track for its whole run over the strip, as near to its
# pins as a free track is, and its repeaters stand on that track, so that it
# crosses every slice in a straight M6 line and turns only in the channels.

proc slice_spans {} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc is_repeater {inst} {
  return [regexp {^(channel_\d+_\d+|west|east)_repeater_} [$inst getName]]
}

# A buffer that repair put on a crossing signal in a channel moves with its
# repeaters. Clock buffers stay where the tree put them.
proc is_inline_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set spans $::track_spans
  for {set index 1} {$index < [llength $spans]} {incr index} {
    if {$x > [lindex $spans [expr {$index - 1}] 1] && $x < [lindex $spans $index 0]} {
      return 1
    }
  }
  return 0
}

# x and y of a terminal, before global placement a region member at its
# region's centre and of no height, and nothing for other unplaced cells
proc terminal_xy {terminal} {
  if {[string match *dbBTerm $terminal]} {
    set box [$terminal getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$terminal getInst]
  if {[$inst isPlaced]} {
    return [lrange [$terminal getAvgXY] 1 2]
  }
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return {}
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] {}]
}

# union-find over nets
proc net_root {id} {
  while {$::track_parent($id) != $id} {
    set ::track_parent($id) $::track_parent($::track_parent($id))
    set id $::track_parent($id)
  }
  return $id
}

proc net_union {a b} {
  set ra [net_root $a]
  set rb [net_root $b]
  if {$ra != $rb} {
    set ::track_parent($ra) $rb
  }
}

# area of the strip that holds x
proc area_index {areas x} {
  set index 0
  foreach area $areas {
    lassign $area low high
    if {$x >= $low && $x < $high} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
}

# The site-aligned start of a free stretch of the given width in a row, the
# nearest to x between low and high, or "" if none
proc free_slot {taken low high x width site_width} {
  set start [expr {$low + (($x - $low) / $site_width) * $site_width}]
  for {set step 0} {$step * $site_width <= $high - $low} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < $low || $candidate + $width > $high} continue
      set free 1
      foreach interval $taken {
        lassign $interval from to
        if {$candidate < $to && $candidate + $width > $from} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return ""
}

# Nets within the given number of gates before (input) or after (output) a
# net, stopping at registers and macros
proc gate_cone {net side depth} {
  set cone [list $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {$side eq "input" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
        foreach other [$gate getITerms] {
          set wanted [expr {$side eq "input" ? [$other isInputSignal] : [$other isOutputSignal]}]
          if {$wanted && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set cone [concat $cone $next]
    set front $next
  }
  return $cone
}

proc assign_crossing_tracks {} {
  set block [ord::get_db_block]
  set spans [slice_spans]
  set ::track_spans $spans
  array unset ::track_parent

  # signals: nets joined through repeaters and inline buffers
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set ::track_parent([$net getId]) [$net getId]
    set net_of([$net getId]) $net
    lappend nets $net
  }
  set movable {}
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] && ![is_inline_buffer $inst]} continue
    set ids {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![info exists ::track_parent([$net getId])]} continue
      lappend ids [$net getId]
    }
    if {[llength $ids] != 2} continue
    net_union {*}$ids
    lappend movable $inst
  }

  # A station register passes its signal on at the same height: the nets
  # within three gates before it and two after it belong to one signal.
  foreach inst [$block getInsts] {
    if {![regexp {^u_(r|ar|tile)_(west|mid|east)_\d+/out_(data|beat)\\?\[\d+\\?\]} [$inst getName]]} continue
    set output [$inst findITerm QN]
    set data [$inst findITerm D]
    if {$output eq "NULL" || $data eq "NULL" || [$output getNet] eq "NULL" || [$data getNet] eq "NULL"} continue
    foreach side {input output} pin [list $data $output] depth {3 2} {
      foreach net [gate_cone [$pin getNet] $side $depth] {
        if {[info exists ::track_parent([$net getId])] && [llength [$net getITerms]] < 8} {
          lappend station_nets([$inst getId]) $side [$net getId]
        }
      }
    }
    # before global placement a station register stands at its region's centre
    set station_x([$inst getId]) [lindex [terminal_xy $data] 0]
  }

  # slices crossed and the fixed ends of each signal
  foreach net $nets {
    set low {}
    set high {}
    set root [net_root [$net getId]]
    foreach terminal [concat [$net getITerms] [$net getBTerms]] {
      lassign [terminal_xy $terminal] x y
      if {$x eq ""} continue
      if {$low eq "" || $x < $low} {
        set low $x
      }
      if {$high eq "" || $x > $high} {
        set high $x
      }
      if {[string match *dbITerm $terminal]} {
        set inst [$terminal getInst]
        if {[is_repeater $inst] || [is_inline_buffer $inst]} continue
      }
      if {$y ne ""} {
        lappend ends($root) $y
        if {[string match *dbBTerm $terminal]} {
          lappend port_ends($root) $y
        }
      }
    }
    if {$low eq ""} continue
    set index 0
    foreach span $spans {
      lassign $span west east
      if {$low <= $west && $high >= $east} {
        lappend crossed($root) $index
        lappend net_crossed([$net getId]) $index
      }
      incr index
    }
  }

  # Only a signal that passes through the station merges there: two crossing
  # signals in the cone, one after the register, on opposite sides of it
  # (the register loads through an enable, so its output is in its input's
  # cone too).
  # At u_ar_mid_4 the station's control nets tied the east-bound ready of
  # u_ar_west_4 to four west-bound AR bits, so five signals got one track and
  # seven wires lay on three tracks over slices 0 to 3 (72 M6 shorts on
  # top_r14g). TRACK_STATION_MERGE=any merges every crossing signal in the
  # cone, as before, which the wire count below then stops.
  set merge_any [expr {[info exists ::env(TRACK_STATION_MERGE)] && $::env(TRACK_STATION_MERGE) eq "any"}]
  set not_through 0
  foreach id [array names station_nets] {
    set roots {}
    set side_roots(input) {}
    set side_roots(output) {}
    foreach {side net} $station_nets($id) {
      set root [net_root $net]
      if {![info exists crossed($root)]} continue
      if {$root ni $roots} {
        lappend roots $root
      }
      if {$root ni $side_roots($side)} {
        lappend side_roots($side) $root
      }
    }
    if {[llength $roots] < 2} continue
    if {!$merge_any} {
      set through 0
      if {[llength $roots] == 2 && [llength $side_roots(output)] == 1 && $station_x($id) ne ""} {
        set sides {}
        foreach root $roots {
          set west 1
          set east 1
          foreach index $crossed($root) {
            lassign [lindex $spans $index] low high
            if {$high > $station_x($id)} {
              set west 0
            }
            if {$low < $station_x($id)} {
              set east 0
            }
          }
          lappend sides [expr {$west ? "west" : ($east ? "east" : "both")}]
        }
        set through [expr {[lsort $sides] eq {east west}}]
      }
      if {!$through} {
        incr not_through
        continue
      }
    }
    set target [lindex $roots 0]
    foreach root [lrange $roots 1 end] {
      set ::track_parent($root) $target
      lappend crossed($target) {*}$crossed($root)
      unset crossed($root)
      if {[info exists ends($root)]} {
        lappend ends($target) {*}$ends($root)
        unset ends($root)
      }
      if {[info exists port_ends($root)]} {
        lappend port_ends($target) {*}$port_ends($root)
        unset port_ends($root)
      }
    }
  }

  if {$not_through} {
    utl::warn FLW 996 "$not_through station registers join crossing signals that do not pass through them; not merged"
  }

  # One wire a signal over each slice: a signal has one track, so two of its
  # nets over one slice would share it.
  set shared 0
  foreach id [array names net_crossed] {
    foreach index $net_crossed($id) {
      set key [net_root $id],$index
      if {[info exists wires($key)]} {
        incr shared
        if {$shared <= 10} {
          utl::warn FLW 997 "the signal of [$net_of([net_root $id]) getName] has a second wire, [$net_of($id) getName], over slice $index"
        }
      }
      incr wires($key)
    }
  }
  if {$shared} {
    utl::error FLW 993 "$shared crossing wires over a slice share their signal's track with another wire"
  }

  # one track a signal, interval by interval
  set dbu [$block getDbUnitsPerMicron]
  set first [expr {round(0.016 * $dbu)}]
  set pitch [expr {round(0.192 * $dbu)}]
  set count [expr {([[$block getDieArea] yMax] - $first) / $pitch + 1}]
  # The clk spine and ring_clk's trunk cross the slices at mid-height (90.6
  # to 93.6 um in run top_r6), so the tracks within 3 um of it stay free.
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set clock_band [expr {round(3.0 * $dbu)}]
  for {set track 0} {$track < $count} {incr track} {
    set busy($track) -1
    if {abs($first + $track * $pitch - $middle) <= $clock_band} {
      set busy($track) 1000
    }
  }

  # The global router takes a track for the top's vias onto each M6 supply
  # strap of the slices, so each gcell that holds a strap gets one wire less.
  set gcell [expr {round(0.57 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set slice_master [$inst getMaster]
      set slice_y [lindex [$inst getOrigin] 1]
      break
    }
  }
  # The master's pin shapes are in the slice's own coordinates, and every
  # slice stands at the same height. A strap comes in many pieces, so each
  # height counts once.
  set straps {}
  foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        dict set straps [expr {$slice_y + ([$box yMin] + [$box yMax]) / 2}] 1
      }
    }
  }
  foreach strap [dict keys $straps] {
    set nearest -1
    for {set track 0} {$track < $count} {incr track} {
      set y [expr {$first + $track * $pitch}]
      if {$y / $gcell != $strap / $gcell || $busy($track) > 0} continue
      if {$nearest < 0 || abs($y - $strap) < abs($first + $nearest * $pitch - $strap)} {
        set nearest $track
      }
    }
    if {$nearest >= 0} {
      set busy($nearest) 1000
    }
  }
  set signals {}
  foreach root [array names crossed] {
    set slices [lsort -integer -unique $crossed($root)]
    # A signal with a port keeps the port's height across the strip, so that
    # it turns in the channel beside its own slice. Taken as the mean of all
    # its ends, the tracks of the AXI ports and tile links crowded the middle
    # of the strip, and the west and east blocks carried every turn (global
    # route overflow there at mid-height in run top_r10).
    if {$::env(TRACK_HEIGHT) eq "ports" && [info exists port_ends($root)]} {
      set heights $port_ends($root)
    } elseif {[info exists ends($root)]} {
      set heights $ends($root)
    } else {
      set heights [list [expr {[[$block getDieArea] yMax] / 2}]]
    }
    set wanted [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]
    lappend signals [list $root [lindex $slices 0] [lindex $slices end] $wanted]
  }
  set signals [lsort -real -index 3 $signals]
  set signals [lsort -integer -index 1 $signals]
  set unplaced 0
  foreach signal $signals {
    lassign $signal root west east wanted
    set best -1
    set best_distance {}
    for {set track 0} {$track < $count} {incr track} {
      if {$busy($track) >= $west} continue
      set distance [expr {abs($first + $track * $pitch - $wanted)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $track
        set best_distance $distance
      }
    }
    if {$best < 0} {
      incr unplaced
      continue
    }
    set busy($best) $east
    set track_of($root) $best
    for {set slice $west} {$slice <= $east} {incr slice} {
      incr used($slice)
    }
  }

  # Repeaters onto free sites of a row whose pins lie wholly in the global
  # router's gcell of their track, so that no gcell over a slice gets more
  # wires than it has reserved tracks. Each keeps 0.3 um free on both sides
  # for a larger drive.
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
  }
  set rows [lsort -integer -unique -index 0 $rows]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set row_base [lindex $rows 0 0]
  set pad [expr {round(0.3 * $dbu / $site_width) * $site_width}]
  set pin_margin [expr {round(0.027 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock] || [is_repeater $inst]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $row_base) / $row_height}]
    lappend taken($row) [list [$box xMin] [$box xMax]]
  }

  set areas [strip_areas]
  set halo [expr {round(0.432 * $dbu)}]
  set moved 0
  set stranded 0
  foreach inst $movable {
    set root {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [info exists ::track_parent([[$iterm getNet] getId])]} {
        set root [net_root [[$iterm getNet] getId]]
        break
      }
    }
    if {$root eq "" || ![info exists track_of($root)]} continue
    set y [expr {$first + $track_of($root) * $pitch}]
    set home [expr {$y / $gcell}]
    set candidates {}
    for {set row 0} {$row < [llength $rows]} {incr row} {
      set bottom [expr {$row_base + $row * $row_height}]
      set middle [expr {$bottom + $row_height / 2}]
      if {($bottom + $pin_margin) / $gcell == $home && ($bottom + $row_height - $pin_margin) / $gcell == $home} {
        lappend candidates [list [expr {abs($middle - $y)}] $row]
      }
    }
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set wanted_x [$box xMin]
    lassign [lindex $areas [area_index $areas $wanted_x]] low high
    set low [expr {$low + $halo}]
    set high [expr {$high - $halo}]
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      set row [lindex $candidate 1]
      set x [free_slot [expr {[info exists taken($row)] ? $taken($row) : {}}] $low $high \
        $wanted_x [expr {$width + 2 * $pad}] $site_width]
      if {$x eq ""} continue
      set x [expr {$x + $pad}]
      $inst setOrient [lindex $rows $row 1]
      $inst setLocation $x [lindex $rows $row 0]
      lappend taken($row) [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
      set placed 1
      break
    }
    if {$placed} {
      incr moved
    } else {
      incr stranded
    }
  }
  if {$stranded} {
    utl::warn FLW 995 "$stranded repeaters found no free site in their track's gcell"
  }

  foreach slice [lsort -integer [array names used]] {
    utl::info FLW 990 "slice $slice: $used($slice) of $count reserved tracks assigned"
  }
  utl::info FLW 991 "[llength $signals] crossing signals, $moved cells moved onto their tracks"
  if {$unplaced} {
    utl::error FLW 992 "$unplaced crossing signals found no free reserved track"
  }
}
