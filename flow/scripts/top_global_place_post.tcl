# Top after global placement: the repeaters free again, cells back into their
# areas, then the chains
source [file join [file dirname [info script]] top_areas.tcl]
source [file join [file dirname [info script]] top_tracks.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_repeater $inst]} {
    $inst setPlacementStatus PLACED
  }
}
settle_cells
source [file join [file dirname [info script]] top_scan_stitch.tcl]
settle_cells
