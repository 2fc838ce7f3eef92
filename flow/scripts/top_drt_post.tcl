# Top detailed route, after the router: the obstructions on the slices'
# supply straps (top_drt_pre.tcl) go again
foreach blockage $::strap_blockages {
  odb::dbObstruction_destroy $blockage
}
utl::info FLW 1114 "[llength $::strap_blockages] strap obstructions removed"
