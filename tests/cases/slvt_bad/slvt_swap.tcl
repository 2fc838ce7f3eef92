# Routed slice with every second RVT or LVT logic cell swapped to its SLVT twin,
# lane buffers (dont_touch) aside
# Run with SLVT_BAD_IN and SLVT_BAD_OUT set.
read_db $::env(SLVT_BAD_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set turn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  if {[incr turn] % 2} {
    $inst swapMaster $twin
  }
}
write_db $::env(SLVT_BAD_OUT)
