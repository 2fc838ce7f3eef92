# Top after global placement: cells back into their areas, crossing signals
# onto their reserved tracks, then the chains
source [file join [file dirname [info script]] top_areas.tcl]
source [file join [file dirname [info script]] top_tracks.tcl]
settle_cells
assign_crossing_tracks

# The stations and the rest are placed again around the repeaters on their
# tracks, so that they spread over the channel's height with them instead of
# packing the band of the slice pins.
set repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_repeater $inst]} {
    $inst setPlacementStatus FIRM
    lappend repeaters $inst
  }
}
global_placement -incremental -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst $repeaters {
  $inst setPlacementStatus PLACED
}
settle_cells

source [file join [file dirname [info script]] top_scan_stitch.tcl]
settle_cells
