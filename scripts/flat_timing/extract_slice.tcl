# Slice extraction with every reserved M6 track filled by a grounded wire
read_db $::env(FLAT_SLICE_ODB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  puts "Error: no VSS net in $::env(FLAT_SLICE_ODB)"
  exit 1
}

# fill wires
# One minimum-width wire on every reserved track (every third M6 track, the
# first 0.016 um above the origin), die edge to die edge. The top may use any
# of them in any placement, so the full set serves all eight copies. The
# wires belong to VSS, which the extractor treats as ground, so each slice
# net gets its coupling to them as grounded capacitance.
set fill [odb::dbSWire_create $ground ROUTED]
set half_width [expr {[$m6 getWidth] / 2}]
set triplet [expr {3 * [$m6 getPitchY]}]
set tracks 0
for {set y [expr {[$die yMin] + [ord::microns_to_dbu 0.016]}]} {$y < [$die yMax]} {incr y $triplet} {
  odb::dbSBox_create $fill $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] NONE
  incr tracks
}
puts "fill: $tracks reserved M6 tracks of [ord::dbu_to_microns [$die dx]] um, pitch [ord::dbu_to_microns $triplet] um"

# extraction with the platform's rules, as the flow's final report does it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
write_spef $::env(FLAT_SPEF)
