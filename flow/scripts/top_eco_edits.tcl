# Edit lists of the top's ECO choose sessions (top_eco.tcl, top_flat_eco.tcl),
# which top_eco.tcl's apply step replays on the routed database. A choose
# session records the placement and the connections before its edits
# (eco_record_before) and writes what changed after them (eco_write_edits).
# Both procedures work on the caller's arrays placed_before and pins_before.

# pins of a net, as inst/pin and port names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_filler {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {$master ne "NULL" && [$master getType] eq "CORE_SPACER"}]
}

# master, location and orientation of each cell, and pins of each net
proc eco_record_before {} {
  upvar 1 placed_before placed_before pins_before pins_before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Every cell that is new, resized or moved, with its place, every cell and
# net removed, and every net that is new or whose pins changed, with its
# pins. Returns the number of edits written to path.
proc eco_write_edits {path} {
  upvar 1 placed_before placed_before pins_before pins_before
  set block [ord::get_db_block]
  set stream [open $path w]
  set edits 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists placed_before($name)] || $placed_before($name) ne $now} {
      puts $stream [list inst $name [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
      incr edits
    }
  }
  foreach inst_name [array names placed_before] {
    if {[$block findInst $inst_name] eq "NULL" && ![is_filler [lindex $placed_before($inst_name) 0]]} {
      puts $stream [list remove_inst $inst_name]
      incr edits
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {![info exists pins_before($name)] || $pins_before($name) ne $pins} {
      puts $stream [list net $name $pins]
      incr edits
    }
  }
  foreach net_name [array names pins_before] {
    if {[$block findNet $net_name] eq "NULL"} {
      puts $stream [list remove_net $net_name]
      incr edits
    }
  }
  close $stream
  return $edits
}
