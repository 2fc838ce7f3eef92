# Top after global placement: cells back into their areas, then the chains
# The repeaters stay fixed on their tracks from here on.
source [file join [file dirname [info script]] top_areas.tcl]
source [file join [file dirname [info script]] top_tracks.tcl]

# The port cells stayed where they were put during global placement, and from
# here on the legalizer may move them a little, since repair resizes them.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![is_repeater $inst] && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
utl::info FLW 960 "$freed port cells free to legalize"
settle_cells

# Station outputs into the first slice's lanes
# The R west stations' registers stand at their AXI pins, and the lanes that
# carry their data into the slices enter slice 0 at other heights (station
# 6: registers at y = 140 to 143 um, its lane pins at 66 to 76 um). The
# placer put the gate between register and lane pin in the register's
# column at the lane's height, so on top_r14 the registers' outputs of
# stations 6 and 7 ran 70 to 120 um down the first 8 um of the west block,
# through the pin access of ports 4 and 5: 195 such wires pass y = 110 to
# 120 um there, where 291 of the 375 sign-off markers within 5 um of the
# west edge lay on top_r14l. Each such gate now stands beside its lane pin,
# so that the long wire runs from the register to the slice and the global
# router chooses where it turns.
proc lane_gates_place {} {
  set block [ord::get_db_block]
  set slice [$block findInst u_slice_0]
  set west [[$slice getBBox] xMin]
  set gap [ord::microns_to_dbu 2.0]
  set near [ord::microns_to_dbu 10.0]
  set moved 0
  foreach iterm [$slice getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    set gate NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "NULL" || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]
        || [is_repeater $gate] || [$gate isFixed]} continue
    set from_station 0
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach source [[$input getNet] getITerms] {
        set inst [$source getInst]
        if {[$source isOutputSignal] && [[$inst getMaster] isSequential]
            && [regexp {^u_(r|ar)_west_\d+/} [$inst getName]]} {
          set from_station 1
        }
      }
    }
    if {!$from_station} continue
    set box [$gate getBBox]
    if {$west - [$box xMax] < $near} continue
    lassign [$iterm getAvgXY] - pin_x pin_y
    $gate setLocation [expr {$west - $gap - [$box getDX]}] [expr {$pin_y - [$box getDY] / 2}]
    incr moved
  }
  utl::info FLW 961 "$moved station output gates moved beside their lane pins on slice 0"
}
lane_gates_place
source [file join [file dirname [info script]] top_scan_stitch.tcl]
settle_cells
