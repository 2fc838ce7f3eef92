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
source [file join [file dirname [info script]] top_scan_stitch.tcl]
settle_cells
