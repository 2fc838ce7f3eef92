# Slice global route, after the router: reserved-track blockages back for detailed routing
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach box $::reserved_blockages {
  odb::dbObstruction_create $block $m6 {*}$box
}
utl::info FLW 976 "[llength $::reserved_blockages] reserved M6 track blockages restored"

# Lanes on M6
# The router took 371 of the 562 lanes onto M4, which the first routed run
# left 11 ps over the lane budget. Each lane's guides are replaced by a stack
# from M1 to M6 in the gcell of each buffer pin and one M6 run between them,
# so that the detailed router lays it on M6 as the bus plan has it.
set tech [ord::get_db_tech]
set stack {}
foreach name {M1 M2 M3 M4 M5 M6} {
  lappend stack [$tech findLayer $name]
}
set lanes_moved 0
foreach net [$block getNets] {
  if {![string match *_lane [$net getName]]} continue
  set ends {}
  foreach guide [$net getGuides] {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      lappend ends [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] != 2} {
    utl::error FLW 978 "[$net getName] has [llength $ends] pin gcells, not two"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lassign [lindex $ends 0] west_x0 row_y0 west_x1 row_y1
  foreach end $ends {
    lassign $end x0 y0 x1 y1
    for {set level 0} {$level < 5} {incr level} {
      set guide [odb::dbGuide_create $net [lindex $stack $level] [lindex $stack [expr {$level + 1}]] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      if {$level == 0} {
        $guide setIsConnectedToTerm 1
      }
    }
    # an end in another gcell row climbs to the first one's row on M5
    if {$y0 != $row_y0} {
      odb::dbGuide_create $net [lindex $stack 4] [lindex $stack 5] \
        [odb::new_Rect $x0 [expr {min($y0, $row_y0)}] $x1 [expr {max($y1, $row_y1)}]] 0
    }
  }
  set x_low [tcl::mathfunc::min [lindex $ends 0 0] [lindex $ends 1 0]]
  set x_high [tcl::mathfunc::max [lindex $ends 0 2] [lindex $ends 1 2]]
  odb::dbGuide_create $net [lindex $stack 5] [lindex $stack 5] [odb::new_Rect $x_low $row_y0 $x_high $row_y1] 0
  incr lanes_moved
}
utl::info FLW 979 "$lanes_moved lanes guided onto M6"
