# Top after global placement: cells back into their areas, then the chains
# The repeaters stay fixed on their tracks from here on.
source [file join [file dirname [info script]] top_areas.tcl]
settle_cells
source [file join [file dirname [info script]] top_scan_stitch.tcl]
settle_cells
