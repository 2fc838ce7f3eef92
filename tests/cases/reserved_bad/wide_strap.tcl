# Routed slice with one VDD strap on M6 drawn 0.072 um wide instead of 0.032 um
# Run with RESERVED_BAD_IN and RESERVED_BAD_OUT set.
read_db $::env(RESERVED_BAD_IN)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m6} {
      lappend straps [list $swire $box]
    }
  }
}
if {![llength $straps]} {
  error "no VDD strap on M6"
}

lassign [lindex $straps 0] swire box
set centre [expr {([$box yMin] + [$box yMax]) / 2}]
set half [ord::microns_to_dbu 0.036]
odb::dbSBox_create $swire $m6 [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}] STRIPE
odb::dbSBox_destroy $box
write_db $::env(RESERVED_BAD_OUT)
