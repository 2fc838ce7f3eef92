# Slice SRAM placement
# Every SRAM has its pins on its west M4 edge. The two directory banks stand
# against the north edge and the two staging halves against the south edge,
# one in each corner, the west ones mirrored so that all four pin edges face
# the middle of the slice.
# The core starts one row above the die, so that the lowest VSS rail keeps
# its vias (pdngen drops the vias of a rail on the die edge, PDN-0195). The
# staging halves still sit on the die edge, a row below the core, which
# place_macro refuses, so the SRAMs are placed in the database directly.

set block [ord::get_db_block]
set die [$block getDieArea]
set slice_width [ord::dbu_to_microns [$die dx]]
set slice_height [ord::dbu_to_microns [$die dy]]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 2} {
    utl::error FLW 911 "expected two $master_name instances, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc place_sram {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# directory banks, north edge
lassign [master_size fakeram_256x64] ram_width ram_height
lassign [instances_of fakeram_256x64] bank0 bank1
set north [expr {$slice_height - $ram_height}]
place_sram $bank0 0 $north MY
place_sram $bank1 [expr {$slice_width - $ram_width}] $north R0

# staging halves, south edge
lassign [master_size fakeregfile_128x64] file_width file_height
lassign [instances_of fakeregfile_128x64] low_half high_half
place_sram $low_half 0 0 MY
place_sram $high_half [expr {$slice_width - $file_width}] 0 R0
