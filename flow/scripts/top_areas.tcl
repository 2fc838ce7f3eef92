# Top areas: the west block, the channels and the east block
# The placer keeps a cell that no region owns out of the station areas, so
# every cell that a stage adds must join the region of the area it belongs
# to. A channel without stations has no region, and its cells belong to none.

# The areas between the die edges and the slices, west to east, each as
# {low high group} in DBU. Channel k lies between slices k and k + 1 and is
# area k + 1.
proc strip_areas {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box xMax]]
    }
  }
  set die [$block getDieArea]
  lappend slices [list [$die xMax] [$die xMax]]

  set areas {}
  set low [$die xMin]
  foreach slice [lsort -integer -index 0 $slices] {
    lassign $slice west east
    # the widest region in the area, which is the area's own
    set group NULL
    set widest 0
    foreach candidate [$block getGroups] {
      set box [lindex [[$candidate getRegion] getBoundaries] 0]
      if {[$box xMin] < $west && [$box xMax] > $low && [$box getDX] > $widest} {
        set group $candidate
        set widest [$box getDX]
      }
    }
    lappend areas [list $low $west $group]
    set low $east
  }
  return $areas
}

# the area nearest to x, inside or not
proc nearest_area {areas x} {
  set best {}
  set best_distance {}
  foreach area $areas {
    lassign $area low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $area
      set best_distance $distance
    }
  }
  return $best
}

# Channel repeaters carry their channel in their name and go back to it.
proc home_area {areas inst} {
  if {[regexp {^channel_(\d+)_\d+_repeater_} [$inst getName] -> channel]} {
    return [lindex $areas [expr {$channel + 1}]]
  }
  if {[string match west_repeater_* [$inst getName]]} {
    return [lindex $areas 0]
  }
  if {[string match east_repeater_* [$inst getName]]} {
    return [lindex $areas end]
  }
  set box [$inst getBBox]
  return [nearest_area $areas [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Move every placed cell without a region into its area, keeping its height,
# and let it join the area's region. Region members never leave their region.
proc settle_cells {} {
  set block [ord::get_db_block]
  set areas [strip_areas]
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
    if {![string match CORE* [[$inst getMaster] getType]]} continue

    lassign [home_area $areas $inst] low high group
    set box [$inst getBBox]
    set x [$box xMin]
    if {[$box xMin] < $low} {
      set x $low
    } elseif {[$box xMax] > $high} {
      set x [expr {$high - [$box getDX]}]
    }
    if {$x != [$box xMin]} {
      $inst setLocation $x [$box yMin]
      incr moved
    }
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 981 "settled cells: $moved moved into their area, $joined joined a region"

  # Repair leaves the supply pins of its new cells open.
  global_connect
}
