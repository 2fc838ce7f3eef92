# Top global route, before the router
# The router closes every M6 track under a macro's M6 obstruction, the
# reserved ones as well, which left no horizontal capacity over the slices
# (830,550 of overflow on M2, M4 and M6). The slices stand in as a twin
# without M6 obstructions for global routing only, and M6 keeps 40% of its
# tracks, about the reserved third over the slices. The detailed router sees
# the slice's own abstract again (top_grt_post.tcl).
read_lef $::env(SLICE_GRT_LEF)
set twin [[ord::get_db] findMaster ege_slice_grt]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ege_slice"} continue
  if {![$inst swapMaster $twin]} {
    utl::error FLW 985 "[$inst getName] cannot take the global-routing twin"
  }
  incr swapped
}
utl::info FLW 986 "$swapped slices swapped to ege_slice_grt for global routing"
set_global_routing_layer_adjustment M6 0.60
