# Top pins by interface
# Index stream, AXI ports, ring input, scan ports, clocks and resets on the
# west edge, tile links and ring output on the east edge. The scan chains
# run east through the slices and come back west through the top's flops.
# Each edge alternates M4 and M6 so that about 1,800 pins fit on 181.44 um.

set block [ord::get_db_block]
set die [$block getDieArea]
set ::top_width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc top_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique -dictionary $names]
}

# Spread pins over an edge: even ones on M4 (every 0.144 um at most), odd
# ones on M6 (every 0.128 um at most), each set evenly over the height.
proc spread_pins {names edge height} {
  set x [expr {$edge eq "west" ? 0 : $::top_width}]
  set layers {M4 0.012 0.048 M6 0.016 0.064}
  set sets [list {} {}]
  set index 0
  foreach name $names {
    lset sets [expr {$index % 2}] end+1 $name
    incr index
  }
  foreach {layer offset pitch} $layers pins $sets {
    if {![llength $pins]} continue
    set tracks [expr {int(($height - $offset) / $pitch)}]
    set stride [expr {$tracks / [llength $pins]}]
    if {$stride < 2} {
      utl::error FLW 971 "[llength $pins] pins do not fit on $layer on the $edge edge"
    }
    set thickness [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set track [expr {$stride / 2}]
    foreach name $pins {
      if {$edge eq "west" && $layer eq "M4" && $track == $::clock_track} {
        incr track
      }
      place_pin -pin_name $name -layer $layer -location [list $x [expr {$offset + $track * $pitch}]] \
        -pin_size [list 0.096 $thickness] -force_to_die_boundary
      incr track $stride
    }
  }
}

# The core clock enters at mid-height, where its spine starts.
set ::clock_track [expr {round(($height / 2 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {0.012 + $::clock_track * 0.048}]] \
  -pin_size {0.096 0.024} -force_to_die_boundary

# AXI ports and tile links stand slice by slice (slice i uses bits
# [i*W +: W] of each bus), so that each station sits next to its own pins.
# Tcl's lsort is stable, so each slice keeps the name order.
proc by_slice {names} {
  set widths {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict incr widths $base
    }
  }
  set keyed {}
  foreach name $names {
    set slice -1
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set slice [expr {$bit / ([dict get $widths $base] / 8)}]
    }
    lappend keyed [list $slice $name]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set west [concat [top_pins {rst_n ring_clk ring_rst_n scan_en scan_in* scan_out* ring_in_* idx_*}] [by_slice [top_pins {axi_*}]]]
set east [concat [by_slice [top_pins {tile_*}]] [top_pins {ring_out_*}]]
spread_pins $west west $height
spread_pins $east east $height
