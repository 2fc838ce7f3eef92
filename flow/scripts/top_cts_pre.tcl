# Top clock tree, before the builder
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and above. M5's figures come much nearer.
set_wire_rc -clock -layer M5

# Clock buffers into their areas
# The flow legalizes right after the builder, and a cell that no region owns
# cannot stay in a station area (DPL-0036), so during this stage the flow's
# legalization first moves new cells into their area's region.
source [file join [file dirname [info script]] top_areas.tcl]
rename detailed_placement flow_detailed_placement
proc detailed_placement {args} {
  settle_cells
  flow_detailed_placement {*}$args
}

source [file join [file dirname [info script]] top_clock_spine.tcl]
