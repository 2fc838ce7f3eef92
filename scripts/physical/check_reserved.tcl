# Reserved M6 tracks: no M6 shape of the routed slice (wires, special wires, via enclosures, pins, fill) within the LEF spacing of a minimum-width wire on a reserved track

proc fail {message} {
  puts "RESERVED FAIL $message"
  exit 1
}

if {![info exists ::env(RESERVED_ODB)] || $::env(RESERVED_ODB) eq ""} {
  fail "RESERVED_ODB is not set"
}
if {![file readable $::env(RESERVED_ODB)]} {
  fail "cannot read $::env(RESERVED_ODB)"
}
read_db $::env(RESERVED_ODB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]

# No cell of the kit or SRAM has M6 geometry. A master that does would need
# its own shapes checked, so it stops the check instead.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} {
      fail "[$master getName] has an M6 obstruction, which this check does not read"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6} {
          fail "[$master getName] has an M6 pin, which this check does not read"
        }
      }
    }
  }
}

# M6 shapes as {kind owner xMin yMin xMax yMax}
set shapes {}

proc add_via {kind owner via x y} {
  global shapes m6
  if {$via eq "NULL"} {
    return
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      lappend shapes [list $kind $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

# routed wires
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set point [$step cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        add_via via [$net getName] $via [$point x] [$point y]
      } elseif {[$shape getTechLayer] eq $m6} {
        lappend shapes [list wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# special wires, supply straps included
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        add_via special_via [$net getName] $via $x $y
      } elseif {[$box getTechLayer] eq $m6} {
        lappend shapes [list special [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# pins and fill
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        lappend shapes [list pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $m6} {
    set box [$fill getRect]
    lappend shapes [list fill - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $shapes]} {
  fail "no M6 shapes in $::env(RESERVED_ODB)"
}

# reserved tracks
# Every third M6 track from the slice origin, the first 0.016 um above it.
# A shape keeps the spacing that the LEF's table gives for its own width and
# its run along the track, and the track's wire has the minimum width. The
# block's own obstructions on the tracks are no metal and are not read.
set first [expr {[$die yMin] + [ord::microns_to_dbu 0.016]}]
set triplet [expr {3 * [$m6 getPitchY]}]
set half_width [expr {[$m6 getWidth] / 2}]
set tracks [expr {([$die yMax] - $first + $triplet - 1) / $triplet}]
set offenders {}
set spacings {}
foreach shape $shapes {
  lassign $shape kind owner x_low y_low x_high y_high
  set width [expr {min($x_high - $x_low, $y_high - $y_low)}]
  set spacing [$m6 getSpacing [expr {max($width, [$m6 getWidth])}] [expr {$x_high - $x_low}]]
  dict set spacings $spacing 1
  set reach [expr {$half_width + $spacing}]
  set j [expr {max(0, int(floor(double($y_low - $reach - $first) / $triplet)) + 1)}]
  set centre [expr {$first + $j * $triplet}]
  if {$j < $tracks && $centre - $reach < $y_high} {
    lappend offenders [format "%s %s (%.3f %.3f %.3f %.3f) near track %d at y = %.3f" $kind $owner \
      [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $x_high] \
      [ord::dbu_to_microns $y_high] $j [ord::dbu_to_microns $centre]]
  }
}

set kinds [dict create]
foreach shape $shapes {
  dict incr kinds [lindex $shape 0]
}
puts "M6 shapes: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
foreach offender [lrange $offenders 0 9] {
  puts "  $offender"
}
set spacings [lmap spacing [lsort -integer [dict keys $spacings]] {ord::dbu_to_microns $spacing}]
set result [format "%d of %d M6 shapes within spacing of the %d reserved tracks (wire %.3f um, spacing %s um), in %s" \
  [llength $offenders] [llength $shapes] $tracks [ord::dbu_to_microns [$m6 getWidth]] [join $spacings " or "] \
  [file tail $::env(RESERVED_ODB)]]
if {[llength $offenders]} {
  fail $result
}
puts "RESERVED PASS $result"
