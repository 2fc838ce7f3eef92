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
source [file join [file dirname [info script]] top_eco_edits.tcl]

set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set edit_list $::env(RESULTS_DIR)/${eco_output}_edits.txt
read_db $::env(RESULTS_DIR)/$eco_input.odb
set block [ord::get_db_block]
set db [ord::get_db]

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

# the one signal input or output pin of inst (direction Input or Output)
proc signal_iterm {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1153 "[$inst getName] has [llength $found] signal [string tolower $direction]s, not one"
  }
  return [lindex $found 0]
}

# Placement and connections before the edits
eco_record_before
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
      set out [signal_iterm $inst Output]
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
      [signal_iterm $new Input] connect $new_net
      [signal_iterm $new Output] connect $net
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

# Cells that the edits did not name must not move
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed_before($name)]} continue
  lassign $placed_before($name) master location orient
  if {$master eq [[$inst getMaster] getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 1163 "$moved cells that the edits did not name moved in legalization"
}
utl::info FLW 1164 "[eco_write_edits $edit_list] edits written to [file tail $edit_list]"
