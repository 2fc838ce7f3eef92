# Use of the reserved M6 tracks over each slice of the routed top

proc fail {message} {
  puts "RESERVED_USE FAIL $message"
  exit 1
}

if {![info exists ::env(RESERVED_USE_ODB)] || $::env(RESERVED_USE_ODB) eq ""} {
  fail "RESERVED_USE_ODB is not set"
}
if {![file readable $::env(RESERVED_USE_ODB)]} {
  fail "cannot read $::env(RESERVED_USE_ODB)"
}
read_db $::env(RESERVED_USE_ODB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

# slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ege_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  fail "[llength $slices] instances of ege_slice in $::env(RESERVED_USE_ODB), 8 expected"
}

# Pin access reaches a few hundred nm into a slice at its west and east
# edges, so a wire counts over a slice only from 1 um inside them.
set margin [ord::microns_to_dbu 1.0]
set offset [ord::microns_to_dbu 0.016]
set triplet [expr {3 * [$m6 getPitchY]}]
set width [$m6 getWidth]

# slices that a shape passes, each as {index side}
proc slices_of {x_low x_high y_low y_high} {
  global slices margin
  set found {}
  set k 0
  foreach slice $slices {
    lassign $slice x0 x1 y0 y1
    if {$x_high > $x0 + $margin && $x_low < $x1 - $margin} {
      if {$y_high > $y0 && $y_low < $y1} {
        lappend found [list $k inside]
      } elseif {$y_high <= $y0} {
        lappend found [list $k south]
      } else {
        lappend found [list $k north]
      }
    }
    incr k
  }
  return $found
}

# wiring over the slices
# A reserved track of a slice lies 0.016 um above a multiple of the triplet
# from the slice's origin. An M6 shape counts on it only at minimum width and
# centred on the track, so a jog or a wide shape leaves the track.
set on_track [dict create]
set leaving [dict create]
set strips [dict create]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set shape_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set net_of($name) $net
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      incr shape_count
      set shape [$step cget -shape]
      set x_low [$shape xMin]
      set x_high [$shape xMax]
      set y_low [$shape yMin]
      set y_high [$shape yMax]
      set passed [slices_of $x_low $x_high $y_low $y_high]
      if {![llength $passed]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      set centre [expr {($y_low + $y_high) / 2}]
      foreach item $passed {
        lassign $item k side
        if {$side ne "inside"} {
          dict set strips $k $side $name $layer 1
          continue
        }
        set y0 [lindex $slices $k 2]
        if {![$shape isVia] && $layer eq "M6" && $y_high - $y_low <= $width \
            && ($centre - $y0 - $offset) % $triplet == 0} {
          set track [expr {($centre - $y0 - $offset) / $triplet}]
          dict lappend on_track $k [list $track $name $x_low $x_high]
        } else {
          set kind [expr {$layer eq "M6" ? "M6 slice track" : $layer}]
          dict set leaving $k $name $kind [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns $x_low] \
            [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
        }
      }
    }
  }
}
if {$shape_count == 0} {
  fail "no routed signal wires in $::env(RESERVED_USE_ODB)"
}

# Net kinds
# The clock, reset and scan enable nets are found by walking back through
# single-input cells (buffers, inverters, delay cells) to their port. The
# top's scan chains return west across the slices, and such a net is found
# by walking forward through single-sink cells to one scan input.
set clock_ports {clk ring_clk rst_n ring_rst_n scan_en}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc source_port {net} {
  for {set hops 0} {$hops < 100} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return ""
    }
    set net [single_input $driver]
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

proc scan_only {net} {
  for {set hops 0} {$hops < 100} {incr hops} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
      return 0
    }
    set sink [lindex $sinks 0]
    if {[[$sink getMTerm] getName] in {SI scan_in}} {
      return 1
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock] || [single_input $inst] eq ""} {
      return 0
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[llength $outputs] != 1} {
      return 0
    }
    set net [lindex $outputs 0]
  }
  return 0
}

proc kind_of {name} {
  global net_of clock_ports
  set port [source_port $net_of($name)]
  if {$port in $clock_ports} {
    return [list clock $port]
  }
  if {[scan_only $net_of($name)]} {
    return [list scan ""]
  }
  return [list bus ""]
}

# table per slice
# Nets on the reserved tracks are counted by kind. The strips columns count
# the nets that pass a slice in the top's own rows south or north of it.
set tracks_of_slice [expr {int(round(double([lindex $slices 0 3] - [lindex $slices 0 2]) / $triplet))}]
puts "Reserved M6 tracks over the slices of [file tail $::env(RESERVED_USE_ODB)]\
  ($tracks_of_slice tracks a slice, wires from [ord::dbu_to_microns $margin] um inside the west and east edges)"
set columns "%-10s %6s %6s %6s %7s %7s %9s %8s %11s %11s"
puts [format $columns slice bus scan clock tracks "of all" overlaps leaving "strips bus" "strips scan"]
set details {}
for {set k 0} {$k < 8} {incr k} {
  set name [lindex $slices $k 4]
  set y0 [lindex $slices $k 2]
  set spans [expr {[dict exists $on_track $k] ? [dict get $on_track $k] : {}}]
  set nets [dict create]
  set tracks [dict create]
  foreach span $spans {
    lassign $span track net x_low x_high
    dict set nets $net 1
    dict lappend tracks $track [lrange $span 1 end]
  }
  set count [dict create bus 0 scan 0 clock 0]
  foreach net [lsort [dict keys $nets]] {
    lassign [kind_of $net] kind port
    dict incr count $kind
    if {$kind eq "clock"} {
      lappend details "  $name clock or reset net on a reserved track: $net ($port)"
    } elseif {$kind eq "scan"} {
      lappend details "  $name scan net on a reserved track: $net"
    }
  }

  # Two nets overlap on a track where their wires share some x.
  set overlaps 0
  foreach track [lsort -integer [dict keys $tracks]] {
    set items [dict get $tracks $track]
    set pair ""
    foreach a $items {
      foreach b $items {
        lassign $a net_a a_low a_high
        lassign $b net_b b_low b_high
        if {[string compare $net_a $net_b] < 0 && $a_low < $b_high && $b_low < $a_high} {
          set pair "$net_a $net_b"
          break
        }
      }
      if {$pair ne ""} break
    }
    if {$pair ne ""} {
      incr overlaps
      lappend details [format "  %s overlap on track %d at y = %.3f um: %s" $name $track \
        [ord::dbu_to_microns [expr {$y0 + $offset + $track * $triplet}]] $pair]
    }
  }

  set off [expr {[dict exists $leaving $k] ? [dict get $leaving $k] : {}}]
  foreach net [lsort [dict keys $off]] {
    set where {}
    dict for {layer box} [dict get $off $net] {
      lappend where "$layer ($box)"
    }
    lappend details "  $name leaves the reserved tracks: $net on [join $where {, }]"
  }

  set strip_count [dict create bus 0 scan 0 clock 0]
  foreach side {south north} {
    if {![dict exists $strips $k $side]} continue
    dict for {net layers} [dict get $strips $k $side] {
      set kind [lindex [kind_of $net] 0]
      dict incr strip_count $kind
      lappend details "  $name $side strip, $kind net: $net on [join [dict keys $layers] { }]"
    }
  }
  if {[dict get $strip_count clock]} {
    lappend details "  $name has [dict get $strip_count clock] clock or reset nets in the strips"
  }

  set used [dict size $tracks]
  puts [format "%-10s %6d %6d %6d %7d %6.1f%% %9d %8d %11d %11d" $name [dict get $count bus] \
    [dict get $count scan] [dict get $count clock] $used [expr {100.0 * $used / $tracks_of_slice}] \
    $overlaps [dict size $off] [dict get $strip_count bus] [dict get $strip_count scan]]
}

# One puts a line, because the shell's logger loses pieces of a long string.
puts "Details"
foreach line $details {
  puts $line
}
puts "RESERVED_USE DONE $shape_count wire shapes read"
