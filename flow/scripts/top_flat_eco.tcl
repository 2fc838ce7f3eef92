# Flat-timing ECO on the routed top: the choose session of an ECO, whose edit
# list top_eco.tcl then replays on the routed database (ECO_STEP=apply) and
# routes (ECO_STEP=route).
#
# The edits are those of FLAT_ECO_EDITS (flow/ege_top/flat_eco.txt), one a
# line:
#   resize INST FROM TO       INST, now FROM, takes the master TO
#   delay INST MASTER NEW     a new cell NEW after INST (now MASTER), which
#                             takes every load of INST's output
# Each named cell must hold the named master, so that an edit list written
# for one layout stops on another instead of landing on the wrong cell. New
# and resized cells are the only ones to move: every other placed cell is
# locked around the legalizer.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_areas.tcl]

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set edit_list $::env(RESULTS_DIR)/${eco_output}_edits.txt
read_db $::env(RESULTS_DIR)/$eco_input.odb
set block [ord::get_db_block]
set db [ord::get_db]

# pins of a net, as inst/pin and port names (as top_eco.tcl writes them)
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

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1150 "flat ECO names master $name, which the libraries lack"
  }
  return $master
}

# the named cell, which must hold the named master
proc find_cell {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1151 "flat ECO names cell $name, which the database lacks"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    utl::error FLW 1152 "flat ECO names $name as $master_name; the database holds [[$inst getMaster] getName]"
  }
  return $inst
}

proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1153 "[$inst getName] has [llength $found] signal outputs, not one"
  }
  return [lindex $found 0]
}

proc input_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1153 "[$inst getName] has [llength $found] signal inputs, not one"
  }
  return [lindex $found 0]
}

# Placement and connections before the edits
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
remove_fillers

# Edits
set stream [open $::env(FLAT_ECO_EDITS)]
set lines [split [read $stream] \n]
close $stream
set resized 0
set delays 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    resize {
      if {[llength $line] != 4} {
        utl::error FLW 1154 "flat ECO line '$line' is not: resize INST FROM TO"
      }
      lassign $line - name from to
      set inst [find_cell $name $from]
      if {![$inst swapMaster [find_master $to]]} {
        utl::error FLW 1155 "$name could not take $to"
      }
      $inst setPlacementStatus PLACED
      utl::info FLW 1156 "$name: $from -> $to"
      incr resized
    }
    delay {
      if {[llength $line] != 4} {
        utl::error FLW 1154 "flat ECO line '$line' is not: delay INST MASTER NEW"
      }
      lassign $line - name master_name new_master_name
      set inst [find_cell $name $master_name]
      set out [output_iterm $inst]
      set net [$out getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1157 "$name drives no net"
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads] || [llength [$net getBTerms]]} {
        utl::error FLW 1158 "[$net getName] after $name has [llength $loads] cell loads and [llength [$net getBTerms]] ports"
      }
      set new_name flat_eco_delay_$delays
      if {[$block findInst $new_name] ne "NULL"} {
        utl::error FLW 1159 "$new_name is already in the database"
      }
      set new [odb::dbInst_create $block [find_master $new_master_name] $new_name]
      set new_net [odb::dbNet_create $block ${new_name}_in]
      # the new cell drives the old net and its loads; the named cell drives
      # the new cell alone
      $out disconnect
      $out connect $new_net
      [input_iterm $new] connect $new_net
      [output_iterm $new] connect $net
      # placed at the loads' middle, legalized below
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $new setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $new setPlacementStatus PLACED
      utl::info FLW 1160 "$new_name ($new_master_name) after $name, before [llength $loads] loads: [lmap iterm $loads {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]"
      incr delays
    }
    default {
      utl::error FLW 1154 "flat ECO line '$line' is neither resize nor delay"
    }
  }
}
global_connect
utl::info FLW 1161 "flat ECO: $resized cells resized, $delays delay cells added"

# Legalization: new and resized cells join their area and move; every other
# placed cell is locked.
settle_cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed_before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex $placed_before($name) 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 1162 "placement violations [check_placement -verbose]"

# Edit list, in top_eco.tcl's form: every cell that is new, resized or
# moved, with its place, and every net that is new or whose pins changed.
set stream [open $edit_list w]
set edits 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists placed_before($name)] || $placed_before($name) ne $now} {
    puts $stream [list inst $name [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    incr edits
    if {[info exists placed_before($name)] && [lindex $placed_before($name) 0] eq [[$inst getMaster] getName]} {
      incr moved
    }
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
close $stream
if {$moved} {
  utl::error FLW 1163 "$moved cells that the edits did not name moved in legalization"
}
utl::info FLW 1164 "$edits edits written to [file tail $edit_list]"
