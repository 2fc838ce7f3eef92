# Top floorplan: slices and stations
# Slice k stands at x = 49.68 + k (90.72 + 11.664) um, y = 0.384 um,
# unrotated. The height is two reserved-track pitches (6 M6 pitches), so that
# the slice's reserved M6 tracks continue the top's M6 grid, and it lies
# inside the core, which starts one row up so that the lowest supply rail is
# not on the die's edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set west_block 49.68
set slice_y 0.384
set channel 11.664
set slice_master [[ord::get_db] findMaster ege_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set pitch [expr {$slice_width + $channel}]

for {set k 0} {$k < 8} {incr k} {
  place_macro -macro_name u_slice_$k -location [list [expr {$west_block + $k * $pitch}] $slice_y] -orientation R0 -exact
  [$block findInst u_slice_$k] setPlacementStatus FIRM
}

# The shared logic, the stations and each area's reset synchronizer are kept
# to their area by inclusive regions.
proc station_region {name low high patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $low] 0 [ord::microns_to_dbu $high] [[$block getDieArea] yMax]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match "${pattern}\[./\]*" [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 961 "no instance of $patterns for region $name"
  }
  utl::info FLW 962 "$name: $members instances between $low and $high um"
}

set channel_3_4 [expr {$west_block + 4 * $slice_width + 3 * $channel}]
set channel_4_5 [expr {$west_block + 5 * $slice_width + 4 * $channel}]
set east_block [expr {$west_block + 8 * $slice_width + 7 * $channel}]
station_region west_block 0 $west_block \
  {u_r_west_* u_ar_west_* u_index_port u_steer u_resolve u_tables u_ring_master u_core_reset u_ring_reset}
station_region channel_3_4 $channel_3_4 [expr {$channel_3_4 + $channel}] {u_r_mid_* u_ar_mid_* u_ch34_reset}
station_region channel_4_5 $channel_4_5 [expr {$channel_4_5 + $channel}] {u_tile_mid_* u_ch45_reset}
station_region east_block $east_block [ord::dbu_to_microns [$die xMax]] {u_tile_east_* u_east_reset}
