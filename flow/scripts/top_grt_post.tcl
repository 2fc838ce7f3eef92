# Top global route, after the router: the slices' own abstract back
set slice [[ord::get_db] findMaster ege_slice]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ege_slice_grt"} continue
  if {![$inst swapMaster $slice]} {
    utl::error FLW 987 "[$inst getName] cannot return to ege_slice"
  }
  incr swapped
}
utl::info FLW 988 "$swapped slices back on ege_slice"

foreach blockage $::twin_blockages {
  odb::dbObstruction_destroy $blockage
}
