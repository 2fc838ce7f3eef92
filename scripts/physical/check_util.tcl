# Starting utilization: standard cells (taps and ties included) and SRAMs over the core area of the slice floorplan, against 46%

proc fail {message} {
  puts "UTIL FAIL $message"
  exit 1
}

if {![info exists ::env(UTIL_ODB)] || $::env(UTIL_ODB) eq ""} {
  fail "UTIL_ODB is not set"
}
if {![file readable $::env(UTIL_ODB)]} {
  fail "cannot read $::env(UTIL_ODB)"
}
read_db $::env(UTIL_ODB)
set block [ord::get_db_block]

# cell area by kind
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || $cell_area <= 0} {
  fail "no core area or no cells in $::env(UTIL_ODB)"
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $core_area}]

# band of the outline grid
# The requirements give 46% with no tolerance. The slice is a 1:2 rectangle
# whose height is n steps of 8.64 um, so the cell area can only be matched to
# the nearest outline. We fail when the next smaller or larger outline would
# come nearer 46%, which gives 43.8% to 48.1% at n = 21.
set die [$block getDieArea]
set step [ord::microns_to_dbu 8.64]
if {[$die dy] % $step != 0 || [$die dy] != 2 * [$die dx]} {
  fail [format "%.3f x %.3f um is not a 1:2 outline on the 8.64 um grid, so no band applies" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
}
set steps [expr {[$die dy] / $step}]
set smaller [expr {pow(double($steps) / ($steps - 1), 2)}]
set larger [expr {pow(double($steps) / ($steps + 1), 2)}]
set low [expr {2 * 46.0 / (1 + $smaller)}]
set high [expr {2 * 46.0 / (1 + $larger)}]

set square_micron [expr {pow([$block getDbUnitsPerMicron], 2)}]
puts [format "cells %.0f um2, taps %.0f um2, SRAMs %.0f um2, core %.0f um2" \
  [expr {$cell_area / $square_micron}] [expr {$tap_area / $square_micron}] \
  [expr {$sram_area / $square_micron}] [expr {$core_area / $square_micron}]]
set result [format "%.1f%% at the floorplan of %.2f x %.2f um (46%%, band %.1f to %.1f%% for %d steps of 8.64 um)" \
  $utilization [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $low $high $steps]
if {$utilization < $low || $utilization > $high} {
  fail $result
}
puts "UTIL PASS $result"
