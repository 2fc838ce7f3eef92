# Top global route, before the router
# The router closes every M6 track under a macro's M6 obstruction, the
# reserved ones as well, which left no horizontal capacity over the slices
# (830,550 of overflow on M2, M4 and M6), and halves M6 over a macro whose
# obstructions end on M5. The slices stand in as a twin that covers M1 to M4
# only, for global routing only, with M5 over them closed by blockages, and
# M6 keeps 40% of its tracks, about the reserved third over the slices. The
# detailed router sees the slice's own abstract again (top_grt_post.tcl).
# The twin needs timing views of its own, read before its LEF, or swapping
# the master crashes the timer (signal 11 in equivCellsArcs).
foreach corner {slow fast} {
  set view [open [file join [file dirname $::env(SLICE_GRT_LEF)] ege_slice_$corner.lib]]
  set text [read $view]
  close $view
  set copy $::env(OBJECTS_DIR)/ege_slice_grt_$corner.lib
  set output [open $copy w]
  puts -nonewline $output [string map [list "library (ege_slice_$corner)" "library (ege_slice_grt_$corner)" \
    {cell ("ege_slice")} {cell ("ege_slice_grt")}] $text]
  close $output
  read_liberty -corner $corner $copy
}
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

# M5 over the twins
set m5 [[ord::get_db_tech] findLayer M5]
set ::twin_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $twin} continue
  set box [$inst getBBox]
  lappend ::twin_blockages [odb::dbObstruction_create [ord::get_db_block] $m5 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set_global_routing_layer_adjustment M6 0.60

# The router gives up a clock net's non-default rule one net at a time when
# it cannot clear its overflow, and reran its ten rounds for each (eight
# passes in 40 minutes). The first pass routes every net on the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 989 "$ruled nets taken off their non-default rule"
