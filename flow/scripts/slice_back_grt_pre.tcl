# Slice global route, before the router

# Clock nets may use M3. With the platform's M4 to M6 they have only M5 to
# run north and south, between the straps, and the roots of the 64 tag clock
# gates alone asked 208 tracks of a gcell that holds 20. The detours that
# cleared it sent lanes meandering over M2 and M3 (thru_w_in_45_lane: 338 ps
# of slew, -113 ps of slack).
set_routing_layers -clock M3-M6

# The reserved-track blockages on M6 make the global router write off the
# lane and strap tracks beside them as well (M6 capacity 85,004 against
# 191,022 without them), and the 26 lanes that cross the north SRAMs on M6
# then overflow at the slice edges. They are lifted for global routing and
# its repairs and put back afterwards (slice_back_grt_post.tcl). The reserved
# tracks are not in the M6 track grid, so nothing is routed on them meanwhile.
set m6 [[ord::get_db_tech] findLayer M6]
set ::reserved_blockages {}
foreach blockage [[ord::get_db_block] getObstructions] {
  set box [$blockage getBBox]
  if {[$box getTechLayer] ne $m6} continue
  lappend ::reserved_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 975 "[llength $::reserved_blockages] reserved M6 track blockages lifted for global routing"

# Lanes stay as the floorplan built them. Their middle nets join two
# dont_touch buffers, which repair after global routing would otherwise try
# to split (RSZ-3006).
set lanes 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match *_lane [$net getName]]} {
    $net setDoNotTouch 1
    incr lanes
  }
}
utl::info FLW 977 "$lanes lane nets kept as built"

# Tag clock roots on default rules
# The doubled spacing that the tree builder gives the roots of the 64 tag
# clock gates cannot be met between the packed gates. Detailed routing sat
# at 13 and then 20 violations there, eight of the 20 on those nets.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || ![string match *tag_clk [$net getName]]} continue
  $net setNonDefaultRule NULL
  incr relaxed
}
utl::info FLW 936 "$relaxed tag clock nets on default rules"
