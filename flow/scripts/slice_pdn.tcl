# Slice power grid, rails to M5
# The M6 straps and the supply pins are added after pdngen (slice_pdn_m6.tcl).
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
# global_connect leaves dont_touch cells alone, the lane buffers among them.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M5 pairs at row ends beside the SRAMs
# The core straps stop at the SRAM halo, so a row that ends there hangs from
# the last strap before it. Beside the south-east staging half that was 4.3
# um of rail, and a clock buffer at its end dropped 1.06% of VDD in the
# second routed run. Every such row end more than half a pitch from a pair
# gets a pair of its own, just inside the row.
set core_area [[ord::get_db_block] getCoreArea]
set core_west [ord::dbu_to_microns [$core_area xMin]]
set core_east [ord::dbu_to_microns [$core_area xMax]]
set pair_width [expr {2 * 0.12 + 0.072}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_west [ord::dbu_to_microns [$box xMin]]
  set macro_east [ord::dbu_to_microns [$box xMax]]

  # rows east of a west macro, or west of an east one
  if {$macro_west - $core_west < $core_east - $macro_east} {
    set row_end [expr {$macro_east + $::env(MACRO_ROWS_HALO_X) - $core_west}]
    set last [expr {0.3 + 5.4 * ceil(($row_end - 0.3) / 5.4)}]
    set rail [expr {$last - $row_end}]
    set offset [expr {$row_end + 0.1}]
  } else {
    set row_end [expr {$macro_west - $::env(MACRO_ROWS_HALO_X) - $core_west}]
    set last [expr {0.3 + 5.4 * floor(($row_end - 0.3 - $pair_width) / 5.4) + $pair_width}]
    set rail [expr {$row_end - $last}]
    set offset [expr {$row_end - 0.1 - $pair_width}]
  }
  if {$rail <= 2.7} continue

  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [format %.3f $offset] -number_of_straps 1
  utl::info FLW 932 [format "M5 pair at %.3f um beside %s, %.2f um of rail before" \
    [expr {$core_west + $offset}] [$inst getName] $rail]
}

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}

# SRAM supply rails on M4, reached from M5 straps of their own
# With only the core straps, which stop at the halo, a staging half was fed
# through one M5 strap and dropped 2.8% in the first routed run.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
