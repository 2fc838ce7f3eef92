# Clock spine nets kept to one M6 row over each slice
# The clock spine crosses each slice on an M6 track of the clock band, from
# its buffer in one channel to the next. Over a slice the top has only M6
# (M5 and below are the slice's, M7 carries the straps), so a spine wire can
# change tracks only outside the slices. On top_r17 the global router gave
# clk_spine_7_out a change of gcell row at x = 851.6 um, inside slice 7, and
# the detailed router, which follows it, made the jog through M5 inside the
# slice: the route's one short (M5 against u_slice_7, at x = 849.6 um on the
# top's route and x = 829.1 um after the ECO's), which its passes could not
# clear.
#
# This step reads the routed database (ECO_INPUT), finds each clock spine
# net whose M6 wire over a slice lies on more than one track, takes its
# wire off, and gives it guides that cross the slice in one gcell row, the
# row of its driver's pin, from the gcell west of the slice to the gcell
# east of it. Its other M5 and M6 guides that reach into the slice go.
# It writes ${ECO_OUTPUT}_grt.odb for the ECO's route step, which routes
# these nets alone with every other wire held (with none, it routes
# nothing and writes the database again).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box xMax]]
  }
}

# gcell boundaries
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
proc cell_of {values value} {
  set index 0
  for {set i 0} {$i < [llength $values]} {incr i} {
    if {[lindex $values $i] <= $value} {
      set index $i
    }
  }
  return $index
}
proc bound {values index last} {
  return [expr {$index < [llength $values] ? [lindex $values $index] : $last}]
}
set die [$block getDieArea]

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set fixed 0
foreach net [$block getNets] {
  if {![string match clk_spine_*_out [$net getName]] || [$net getWire] eq "NULL"} continue
  # M6 tracks of the wire over each slice
  set tracks {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m6} continue
      set index 0
      foreach slice $slices {
        lassign $slice west east
        if {[$shape xMax] > $west && [$shape xMin] < $east} {
          dict lappend tracks $index [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
        incr index
      }
    }
  }
  set split {}
  dict for {index heights} $tracks {
    if {[llength [lsort -unique $heights]] > 1} {
      lappend split $index
    }
  }
  if {![llength $split]} continue

  # the row of the driver's pin
  set driver_y {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_y [lindex [$iterm getAvgXY] 2]
    }
  }
  if {$driver_y eq ""} {
    utl::error FLW 1140 "[$net getName] has no driver"
  }
  set row [cell_of $ys $driver_y]
  set row_low [lindex $ys $row]
  set row_high [bound $ys [expr {$row + 1}] [$die yMax]]

  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  $net clearGuides
  set kept 0
  foreach guide $guides {
    lassign $guide layer via_layer box congested
    set inside 0
    if {[$layer getName] ni {M5 M6}} {
      set index_list {}
    } else {
      set index_list $split
    }
    foreach index $index_list {
      lassign [lindex $slices $index] west east
      if {[$box xMax] > $west && [$box xMin] < $east} {
        set inside 1
      }
    }
    if {!$inside} {
      odb::dbGuide_create $net $layer $via_layer $box $congested
      incr kept
    }
  }
  foreach index $split {
    lassign [lindex $slices $index] west east
    set low [lindex $xs [expr {[cell_of $xs $west] - 1}]]
    set high [bound $xs [expr {[cell_of $xs $east] + 2}] [$die xMax]]
    set box [odb::Rect]
    $box init $low $row_low $high $row_high
    odb::dbGuide_create $net $m6 $m6 $box 0
    foreach name {M4 M5} {
      # room to join the row on the lower layers in the gcells beside the slice
      foreach {from to} [list $low [lindex $xs [cell_of $xs $west]] \
                              [lindex $xs [expr {[cell_of $xs $east] + 1}]] $high] {
        set side [odb::Rect]
        $side init $from [lindex $ys [expr {max($row - 1, 0)}]] $to [bound $ys [expr {$row + 2}] [$die yMax]]
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $side 0
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  utl::info FLW 1141 "[$net getName] changed M6 tracks over slice(s) $split: wire taken off, $kept guides kept, one M6 row at y = [ord::dbu_to_microns $row_low] to [ord::dbu_to_microns $row_high] um across"
  incr fixed
}
utl::info FLW 1142 "$fixed clock spine nets to route again"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_grt.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT).sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_grt.sdc
