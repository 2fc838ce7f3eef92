# Top extraction with the routed slice's own shapes in place of its abstract
read_db $::env(FLAT_TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The extractor reads no instance obstruction, so the abstract's M1 to M5
# cover and its M6 rectangles are invisible to it, and the top's wires over a
# slice are extracted as if nothing lay beside or under them. The slice's
# routed shapes on FLAT_SLICE_LAYERS are copied into every slice instance as
# supply wires instead, which the extractor takes as ground.
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(FLAT_SLICE_ODB)
set slice_block [[$slice_db getChip] getBlock]
set slice_die [$slice_block getDieArea]
set layers {}
foreach name $::env(FLAT_SLICE_LAYERS) {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "Error: no layer $name"
    exit 1
  }
  lappend layers $name
}

# slice shapes as {supply layer xMin yMin xMax yMax}, from the die origin
set shapes {}
proc keep {net layer x_low y_low x_high y_high} {
  global shapes layers slice_die
  set name [$layer getName]
  if {$name ni $layers} {
    return
  }
  set supply VSS
  if {[$net getName] eq "VDD"} {
    set supply VDD
  }
  set x0 [$slice_die xMin]
  set y0 [$slice_die yMin]
  lappend shapes [list $supply $name [expr {$x_low - $x0}] [expr {$y_low - $y0}] [expr {$x_high - $x0}] [expr {$y_high - $y0}]]
}

proc keep_via {net via x y} {
  if {$via eq "NULL"} {
    return
  }
  foreach box [$via getBoxes] {
    keep $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# routed signal wires and their vias
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$slice_block getNets] {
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
        keep_via $net $via [$point x] [$point y]
      } else {
        keep $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# supply straps and their vias
foreach net [$slice_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        keep_via $net $via $x $y
      } else {
        keep $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
set counts [dict create]
foreach shape $shapes {
  dict incr counts [lindex $shape 1]
}
puts "slice shapes: [join [lmap {name count} $counts {list $name $count}] {, }]"
if {![llength $shapes]} {
  puts "Error: no slice shapes on $layers"
  exit 1
}

# copies in every slice instance
set width [$slice_die dx]
set height [$slice_die dy]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ege_slice"} continue
  lappend slices $inst
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    puts "Error: [$inst getName] is placed $orient"
    exit 1
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      puts "Error: no $supply net in $::env(FLAT_TOP_ODB)"
      exit 1
    }
    set copy($supply) [odb::dbSWire_create $net ROUTED]
  }
  foreach shape $shapes {
    lassign $shape supply name x_low y_low x_high y_high
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x_high}] [expr {$width - $x_low}]] x_low x_high
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y_high}] [expr {$height - $y_low}]] y_low y_high
    }
    odb::dbSBox_create $copy($supply) [$tech findLayer $name] [expr {$x0 + $x_low}] [expr {$y0 + $y_low}] \
      [expr {$x0 + $x_high}] [expr {$y0 + $y_high}] NONE
  }
}
puts "copies: [llength $shapes] shapes in each of [llength $slices] slice instances"
if {![llength $slices]} {
  puts "Error: no ege_slice instance in $::env(FLAT_TOP_ODB)"
  exit 1
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
write_spef $::env(FLAT_SPEF)
