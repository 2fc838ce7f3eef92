# Clock leaf balancing on the global routes
# The builder balances each area's tree on placement estimates. The global
# routes then load some branches more than others: on run top_r17f the west
# block's registers spread over 672 to 711 ps at SS when routed (32.5 ps on
# the global routes), its branches through the middle band of the block the
# late ones, and a spread that wide alone puts the pairs across slice 0's
# west boundary over the specification's 30 ps. Here, on the global routes,
# each leaf buffer of an area's tree whose registers are clocked more than
# CLOCK_LEAF_TOLERANCE ps from a target takes the buffer (drive strength,
# then low or regular threshold voltage) that brings its registers closest
# to the target while the slew at its registers stays under CLOCK_LEAF_SLEW
# ps. The target is the CLOCK_LEAF_QUANTILE quantile of the area's leaf
# arrivals, taken again in each of CLOCK_LEAF_PASSES passes, since a smaller
# leaf loads its parent less and so moves its siblings too. Only cell
# masters change, each to one no wider than the leaf's own: no net, wire or
# placement moves. Tried on run top_r17's global routes, two passes took the
# west block's leaves from 764.3 to 797.4 ps down to 772.0 to 787.9 ps at SS
# (a third changed 3 of 340 leaves).
proc clock_leaf_candidates {} {
  # buffers from strong to weak, low threshold voltage first
  set names {}
  foreach size {BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
    foreach threshold {L R} {
      if {[get_lib_cells -quiet */${size}_ASAP7_75t_$threshold] ne ""} {
        lappend names ${size}_ASAP7_75t_$threshold
      }
    }
  }
  return $names
}

proc clock_leaf_sinks {} {
  # leaf buffer -> its register clock pins, and the tap above it
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} continue
    dict lappend leaves [$driver getName] $pin
  }
  return $leaves
}

proc clock_leaf_tap {leaf} {
  set block [ord::get_db_block]
  set current [$block findInst $leaf]
  for {set level 0} {$level < 16} {incr level} {
    if {[string match clk_tap_* [$current getName]] && ![string match clk_tap_delay* [$current getName]]} {
      return [$current getName]
    }
    set net [[$current findITerm A] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    set current $next
  }
  return ""
}

proc clock_leaf_arrival {pins} {
  set latest ""
  set slew 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list $latest $slew]
}

proc clock_leaf_balance {tolerance slew_limit passes quantile {only ""}} {
  set block [ord::get_db_block]
  set leaves [clock_leaf_sinks]
  set taps [dict create]
  dict for {leaf pins} $leaves {
    set tap [clock_leaf_tap $leaf]
    if {$tap eq ""} continue
    if {$only ne "" && $tap ni $only} continue
    dict lappend taps $tap $leaf
  }
  set candidates [clock_leaf_candidates]
  set db [ord::get_db]
  dict for {tap names} $taps {
    set before ""
    for {set pass 0} {$pass < $passes} {incr pass} {
      # the target is a high quantile of the area's leaf arrivals
      set sorted {}
      foreach leaf $names {
        lassign [clock_leaf_arrival [dict get $leaves $leaf]] arrival slew
        set arrivals($leaf) $arrival
        lappend sorted $arrival
      }
      set sorted [lsort -real $sorted]
      set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
      if {$before eq ""} {
        set before [format "%.1f to %.1f" [lindex $sorted 0] [lindex $sorted end]]
      }
      set changed 0
      foreach leaf $names {
        if {abs($arrivals($leaf) - $target) <= $tolerance} continue
        set inst [$block findInst $leaf]
        set original [[$inst getMaster] getName]
        set best $original
        set best_error [expr {abs($arrivals($leaf) - $target)}]
        set width [[$inst getMaster] getWidth]
        foreach candidate $candidates {
          if {$candidate eq $original} continue
          # no wider than the leaf's own cell, so that it stays legal in place
          if {[[$db findMaster $candidate] getWidth] > $width} continue
          replace_cell $leaf $candidate
          lassign [clock_leaf_arrival [dict get $leaves $leaf]] arrival slew
          if {$slew <= $slew_limit && abs($arrival - $target) < $best_error} {
            set best $candidate
            set best_error [expr {abs($arrival - $target)}]
          }
        }
        replace_cell $leaf $best
        if {$best ne $original} {
          incr changed
        }
      }
      set sorted {}
      foreach leaf $names {
        lappend sorted [lindex [clock_leaf_arrival [dict get $leaves $leaf]] 0]
      }
      set sorted [lsort -real $sorted]
      utl::info FLW 1144 [format "clock leaves under %s, pass %d: %d of %d changed towards %.1f ps, leaf arrivals %s ps before, %.1f to %.1f ps after" \
        $tap [expr {$pass + 1}] $changed [llength $names] $target $before [lindex $sorted 0] [lindex $sorted end]]
    }
  }
}
