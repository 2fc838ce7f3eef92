# Scan heads: where each chain enters each area of the top
# Every chain runs from its scan_in port through the eight slices first, as
# the RTL connects them, and then back west through the top's own flops to
# its scan_out port on the west edge. Each area that a chain visits gets a
# head buffer now, ahead of the channel repeaters, so that the return wires
# over the slices get reserved tracks and repeaters like every other
# crossing. The flops go in behind the heads after global placement.
source [file join [file dirname [info script]] top_scan_common.tcl]

set block [ord::get_db_block]
set head_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set slice_east [lindex [slices_west_to_east] end]

# areas that hold flops of each domain, from the regions
set visited [dict create]
set loose 0
foreach {domain flops} [scan_flops_by_domain] {
  foreach inst $flops {
    set group [$inst getGroup]
    set index [lsearch -index 2 $::areas $group]
    if {$group eq "NULL" || $index < 0} {
      incr loose
      continue
    }
    dict set visited $domain $index 1
  }
}
if {$loose} {
  utl::warn FLW 962 "$loose scan flops belong to no area's region; the stitch puts them on a visited area's chain"
}

foreach domain {clk ring_clk} {
  if {![dict exists $visited $domain]} continue
  set indexes [lsort -integer -decreasing [dict keys [dict get $visited $domain]]]
  foreach chain [scan_chains_of $domain] {
    set from [$slice_east findITerm "scan_out\[$chain\]"]
    set net [$from getNet]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set buffer [lindex [[$port getNet] getITerms] 0]
    if {[llength [[$port getNet] getITerms]] != 1 || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
      utl::error FLW 963 "scan_out\[$chain\] has no port buffer"
    }
    set sink [[$buffer getInst] findITerm A]
    if {[$sink getNet] ne $net} {
      utl::error FLW 964 "scan_out\[$chain\] is not driven by the east slice"
    }
    $sink disconnect
    foreach index $indexes {
      set group [lindex $::areas $index 2]
      set head [odb::dbInst_create $block $head_master "scan_head_${chain}_$index"]
      set output [odb::dbNet_create $block "scan_head_${chain}_${index}_out"]
      [$head findITerm A] connect $net
      [$head findITerm Y] connect $output
      $group addInst $head
      set net $output
    }
    $sink connect $net
  }
}
global_connect
