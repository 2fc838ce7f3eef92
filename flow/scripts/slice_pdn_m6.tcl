# Slice M6 straps and supply pins
# An M6 wire wider than 0.032 um needs 0.072 um of spacing and would block
# the reserved tracks on both sides, so every M6 strap is minimum width and
# lies on the second track of a triplet (y = 0.144 + 0.192 j), VDD and then
# VSS one triplet above, every 5.376 um. pdngen cannot join such a strap to
# the M5 straps: it wants the whole via enclosure inside the 0.032 um
# crossing. The straps, their VIA56 cuts and the pins are therefore drawn here.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set cut [$tech findVia VIA56]
set die [$block getDieArea]

set inset [ord::microns_to_dbu 0.128]
set half_height [expr {[$m6 getWidth] / 2}]
set cut_offset [ord::microns_to_dbu 0.029]
set pitch [ord::microns_to_dbu 5.376]

set straps 0
foreach net_name {VDD VSS} first {0.144 0.336} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # M5 straps of this net, the SRAM grids' included
  set columns {}
  foreach net_swire [$net getSWires] {
    foreach sbox [$net_swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m5 && [$sbox getDY] > [$sbox getDX]} {
        lappend columns [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
      }
    }
  }

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  for {set y [ord::microns_to_dbu $first]} {$y + $half_height <= [$die yMax]} {incr y $pitch} {
    set crossings {}
    foreach column $columns {
      lassign $column x bottom top
      if {$y - $half_height >= $bottom && $y + $half_height <= $top} {
        lappend crossings $x
      }
    }
    # A strap that no M5 strap reaches would float.
    if {![llength $crossings]} continue

    set low [expr {$y - $half_height}]
    set high [expr {$y + $half_height}]
    odb::dbSBox_create $swire $m6 [expr {[$die xMin] + $inset}] $low [expr {[$die xMax] - $inset}] $high STRIPE
    foreach x $crossings {
      odb::dbSBox_create $swire $cut [expr {$x - $cut_offset}] $y STRIPE
      odb::dbSBox_create $swire $cut [expr {$x + $cut_offset}] $y STRIPE
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 [expr {[$die xMin] + $inset}] $low [expr {[$die xMax] - $inset}] $high
    $pin setPlacementStatus FIRM
    incr straps
  }
}
utl::info FLW 931 "$straps M6 straps drawn"
