# Top nets with M6 wire over a slice instance, with that length in um
read_db $::env(FLAT_TOP_ODB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ege_slice"} {
    lappend slices [$inst getBBox]
  }
}
if {![llength $slices]} {
  puts "Error: no ege_slice instance in $::env(FLAT_TOP_ODB)"
  exit 1
}

set list [open $::env(FLAT_CROSSING) w]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set found 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set length 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
      foreach box $slices {
        set x_low [expr {max([$shape xMin], [$box xMin])}]
        set x_high [expr {min([$shape xMax], [$box xMax])}]
        if {$x_high > $x_low && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
          incr length [expr {$x_high - $x_low}]
        }
      }
    }
  }
  if {$length} {
    puts $list "[$net getName] [ord::dbu_to_microns $length]"
    incr found
  }
}
close $list
puts "crossing nets: $found with M6 over [llength $slices] slice instances"
