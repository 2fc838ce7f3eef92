# Floorplan and scan targets of a placed level, in openroad:
#   FLOORPLAN_LEVEL=ege_slice FLOORPLAN_CONFIG=flow/ege_slice/config.mk \
#   FLOORPLAN_START=.../2_floorplan.odb FLOORPLAN_ODB=.../3_place.odb openroad -exit scripts/check_floorplan.tcl
# Exits 1 when a target is missed or an input is missing.

set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc abort {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {FLOORPLAN_LEVEL FLOORPLAN_CONFIG FLOORPLAN_START FLOORPLAN_ODB} {
  if {![info exists ::env($variable)]} {
    abort "$variable is not set"
  }
}
set level $::env(FLOORPLAN_LEVEL)
foreach file [list $::env(FLOORPLAN_CONFIG) $::env(FLOORPLAN_START) $::env(FLOORPLAN_ODB)] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

# flow settings, as written in the configuration
set settings {}
set source [open $::env(FLOORPLAN_CONFIG)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $source

proc setting {key} {
  global settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# starting utilization, at the floorplan
# The outline steps by 8.64 um of height at a fixed 1:2, which moves the
# utilization by up to 2.8 points either way, so 46% is held to +-3 points.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN_START)
set block [[$start getChip] getBlock]
set core [$block getCoreArea]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$level eq "ege_slice"} {
  result utilization [expr {abs($utilization - 46.0) <= 3.0}] [format "%.1f%% at the floorplan (46 +- 3)" $utilization]
} else {
  puts [format "INFO utilization %.1f%% at the floorplan" $utilization]
}

odb::dbDatabase_destroy $start
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# routing layers
set top_layer [expr {$level eq "ege_slice" ? "M6" : "M7"}]
result routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq $top_layer}] \
  "M2 to [setting MAX_ROUTING_LAYER] in [file tail $::env(FLOORPLAN_CONFIG)], wanted M2 to $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# pin sides
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$level eq "ege_slice"} {
  set west_patterns {clk rst_n ring_clk ring_rst_n scan_en scan_in* req_in_* ring_in_* axi_* crd_out* thru_e_in* thru_w_out*}
  set east_patterns {scan_out* req_out_* ring_out_* tile_* crd_in* thru_e_out* thru_w_in*}
} else {
  set west_patterns {clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out* idx_* axi_* ring_in_*}
  set east_patterns {tile_* ring_out_*}
}
set misplaced {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    incr unplaced
    continue
  }
  set wanted ""
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} { set wanted west }
  }
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} { set wanted east }
  }
  if {[side_of $bterm] ne $wanted} {
    lappend misplaced "$name ([side_of $bterm], wanted $wanted)"
  }
}
result pin_sides [expr {![llength $misplaced] && !$unplaced}] \
  "[llength $misplaced] pins off their edge, $unplaced unplaced [lrange $misplaced 0 3]"

set clock_pin [$block findBTerm clk]
set clock_offset [expr {abs([pin_y $clock_pin] - [$die yMin] - $height / 2)}]
result clock_pin [expr {[side_of $clock_pin] eq "west" && $clock_offset <= 48}] \
  "clk on the [side_of $clock_pin] edge, [um $clock_offset] um from mid-height"

if {$level eq "ege_slice"} {
  # outline
  result aspect [expr {$height == 2 * $width}] "[um $width] x [um $height] um"
  result height_grid [expr {$height % 8640 == 0}] "[um $height] um against the 8.64 um grid"

  # lanes
  set crooked {}
  set lanes 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^thru_([ew])_in\[(\d+)\]$} $name -> direction index]} continue
    incr lanes
    set partner [$block findBTerm "thru_${direction}_out\[$index\]"]
    if {$partner eq "NULL" || [pin_y $partner] != [pin_y $bterm] || [side_of $partner] eq [side_of $bterm]} {
      lappend crooked $name
    }
  }
  result lanes [expr {$lanes > 0 && ![llength $crooked]}] \
    "$lanes lanes, [llength $crooked] without a partner at the same height on the other edge [lrange $crooked 0 3]"

  # SRAMs: orientation, edge, pin edge towards the middle, halo
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * 1000)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * 1000)}]
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macros
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    result "orientation $name" [expr {$orient in {R0 MY MX R180}}] $orient
    if {[$master getName] eq "fakeram_256x64"} {
      result "edge $name" [expr {[$box yMax] == [$die yMax]}] "top at [um [$box yMax]] um, north edge at [um [$die yMax]]"
    } else {
      result "edge $name" [expr {[$box yMin] == [$die yMin]}] "bottom at [um [$box yMin]] um, south edge at [um [$die yMin]]"
    }
    set pins_x 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr count
    }
    set pins_x [expr {$pins_x / max(1, $count)}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set facing [expr {($pins_x - $middle) * ($centre - $middle) > 0}]
    result "pin edge $name" $facing "pins at x = [um $pins_x] um, macro centre [um $middle], slice centre [um $centre]"
    # keep-out: no placement row reaches into the halo
    set intruders 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x &&
          [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
        incr intruders
      }
    }
    result "halo $name" [expr {$halo_x >= 1000 && $halo_y >= 1000 && !$intruders}] \
      "[um $halo_x] x [um $halo_y] um, $intruders rows inside"
  }
  result macros [expr {$macros == 4}] "$macros SRAMs"

  # reserved M6 tracks: every third track from the origin, y = 0.016 + 0.192 j
  set m6 [$tech findLayer M6]
  set grid [$block findTrackGrid $m6]
  set reserved_tracks 0
  foreach y [$grid getGridY] {
    if {($y - 16) % 192 == 0} {
      incr reserved_tracks
    }
  }
  result reserved_grid [expr {$reserved_tracks == 0}] "$reserved_tracks M6 routing tracks on reserved positions"

  # No M6 shape may come closer than one spacing (0.032 um) to a reserved
  # track's wire, that is, inside 0.048 um of its centre.
  set shapes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
          lappend shapes [list [$net getName] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend shapes [list [$bterm getName] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set blocking {}
  foreach shape $shapes {
    lassign $shape name low high
    set first [expr {int(ceil(($low - 48 - 16) / 192.0))}]
    for {set j $first} {16 + 192 * $j - 48 < $high} {incr j} {
      set centre [expr {16 + 192 * $j}]
      if {$high > $centre - 48 && $low < $centre + 48} {
        lappend blocking "$name at [um $low]-[um $high]"
        break
      }
    }
  }
  result reserved_free [expr {[llength $shapes] > 0 && ![llength $blocking]}] \
    "[llength $shapes] M6 straps and pins, [llength $blocking] on or beside a reserved track [lrange $blocking 0 2]"

  set supply_wide {}
  foreach shape $shapes {
    lassign $shape name low high
    if {$high - $low > 32} {
      lappend supply_wide $name
    }
  }
  result m6_width [expr {![llength $supply_wide]}] "[llength $supply_wide] M6 shapes wider than 0.032 um"

  # scan: every functional flop is a scan flop; only the synchronizer
  # stages (ege_sync's meta and q) stay plain
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      incr scan
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL"} {
        lappend plain "[$inst getName] (SE open)"
      }
    } elseif {[string match DFFHQ* $master_name]} {
      set leaf [lindex [split [string map {\\ {}} [$inst getName]] "./"] end]
      if {![regexp {^(meta|q)(\[\d+\])?(\$.*)?$} $leaf]} {
        lappend plain [$inst getName]
      }
    }
  }
  result scan_flops [expr {$scan > 0 && ![llength $plain]}] \
    "$scan scan flops, [llength $plain] functional flops without scan [lrange $plain 0 3]"
} else {
  # slices on the M6 grid, channels, blocks
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ege_slice"} {
      lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [$inst getName] [$inst getOrient]]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  result slices [expr {[llength $slices] == 8}] "[llength $slices] slice instances"
  set off_grid {}
  foreach slice $slices {
    lassign $slice low high bottom name orient
    if {($bottom - [$die yMin]) % 192 != 0 || $orient ne "R0"} {
      lappend off_grid $name
    }
  }
  result slice_grid [expr {![llength $off_grid]}] "[llength $off_grid] slices off the 0.192 um M6 triplet grid or turned [lrange $off_grid 0 3]"
  set widest 0
  for {set k 1} {$k < [llength $slices]} {incr k} {
    set gap [expr {[lindex $slices $k 0] - [lindex $slices [expr {$k - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  result channels [expr {$widest > 0 && $widest <= 12000}] "widest channel [um $widest] um (at most 12)"
  puts "INFO west block [um [expr {[lindex $slices 0 0] - [$die xMin]}]] um, east block [um [expr {[$die xMax] - [lindex $slices end 1]}]] um"

  # M7 over the slices is for power only
  set m7 [$tech findLayer M7]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    foreach slice $slices {
      if {[$box xMin] <= [lindex $slice 0] && [$box xMax] >= [lindex $slice 1]} {
        incr covered
      }
    }
  }
  result m7_blockage [expr {$covered == [llength $slices]}] "$covered of [llength $slices] slices under an M7 signal blockage"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
