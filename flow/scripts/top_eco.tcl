# Slew ECO on the routed top, in three sessions (ECO_STEP = choose, apply,
# then route). Setup and hold are left to the threshold-voltage swaps of the
# final report (top_vt_swap.tcl), which need no new wires.
#
# The repair is chosen on an extracted copy and replayed on the routed
# database as read. Extraction re-encodes the routed wires, and written back
# that way they lost the router's minimum-area patches (top_r14e: 42,143
# checker markers at sign-off, against 362 before its ECO).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_areas.tcl]
source [file join [file dirname [info script]] top_eco_edits.tcl]

# setup and hold at each corner, slew and capacitance violations
proc report_corners {when} {
  foreach corner $::env(CORNERS) {
    utl::report [format "%-12s %-4s setup WNS %7.1f TNS %9.1f  hold WNS %6.1f TNS %8.1f" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::report [format "%-12s max slew violations %d, max capacitance violations %d" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# placed cells by row, as {xMin xMax inst} under the row's y
proc row_index {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# cells in the row of inst that overlap it
proc cells_beside {rows inst} {
  set box [$inst getBBox]
  set found {}
  foreach item [dict get $rows [$box yMin]] {
    lassign $item low high other
    if {$other ne $inst && $high > [$box xMin] && $low < [$box xMax]} {
      lappend found $other
    }
  }
  return $found
}

proc in_window {box window} {
  lassign $window x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

if {$::env(ECO_STEP) ni {choose apply route}} {
  error "ECO_STEP must be choose, apply or route, not '$::env(ECO_STEP)'"
}
# ECO_INPUT and ECO_OUTPUT name the databases in and out of a round
# (5_route and 5_eco_1, say), and the files of the round follow ECO_OUTPUT.
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set edit_list $::env(RESULTS_DIR)/${eco_output}_edits.txt

if {$::env(ECO_STEP) eq "choose"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$eco_input.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]

  # Parasitics
  # One extraction with the flow's rules, read once for each corner. Read
  # this way, top_r9b's hold came out as sign-off's (-17.7 ps slow, -24.0 ps
  # fast).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/${eco_output}_extracted.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # Port budgets follow the tree
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  report_corners before

  # Placement and connections before the repair
  eco_record_before

  remove_fillers
  global_route -start_incremental

  # Split loads
  # Before the repair, a buffer whose net has pins over the slew limit on
  # the extracted wires and at least ECO_SPLIT_LOADS loads gets a twin for
  # the loads north of their middle, each placed at the centre of its
  # loads. The repair's own scan-enable buffers in the east block read under
  # the limit on their estimated wires and up to 339 ps at FF once routed
  # (top_r14i), and a second round at a wider margin rebuilt their trees
  # worse (396 ps, top_r14k).
  if {[info exists ::env(ECO_SPLIT_LOADS)] && $::env(ECO_SPLIT_LOADS) ne ""} {
    set report $::env(OBJECTS_DIR)/${eco_output}_split.rpt
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set split_nets {}
    foreach {line name} [regexp -all -inline -line {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $split_nets} {
        lappend split_nets $net
      }
    }
    set twins 0
    foreach net $split_nets {
      set driver {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads [list [lindex [$iterm getAvgXY] 2] $iterm]
        }
      }
      if {$driver eq "" || [llength $loads] < $::env(ECO_SPLIT_LOADS)} continue
      set buffer [$driver getInst]
      if {![regexp {^BUFx} [[$buffer getMaster] getName]]} continue
      set input [[$buffer findITerm A] getNet]
      set loads [lsort -integer -index 0 $loads]
      set half [expr {[llength $loads] / 2}]
      set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin]
      set twin_net [odb::dbNet_create $block [$net getName]_twin]
      [$twin findITerm A] connect $input
      [$twin findITerm Y] connect $twin_net
      foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] \
              inst [list $buffer $twin] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set iterm [lindex $load 1]
          set sum_x [expr {$sum_x + [lindex [$iterm getAvgXY] 1]}]
          set sum_y [expr {$sum_y + [lindex $load 0]}]
          if {$inst eq $twin} {
            $iterm disconnect
            $iterm connect $twin_net
          }
        }
        set count [llength $group]
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
      incr twins
    }
    global_connect
    utl::info FLW 1127 "[llength $split_nets] nets over the slew limit, $twins buffers given a twin for half their loads"
    report_corners "split loads"
  }

  # Slew and capacitance
  # A small margin on the extracted wires (ECO_SLEW_MARGIN, in percent), so
  # that only the nets that sign-off would judge over the limit get new
  # cells. A wider one does not help the nets that the repair builds itself:
  # at 12% a second round rebuilt the east block's scan-enable trees, whose
  # routed wires then read up to 396 ps at FF (top_r14k). The scan flops may
  # take a larger size here: an input register at the west pins drives its
  # lane inverter and the next flop's SI some 30 um away, up to 427 ps of
  # slew at its QN on top_r14 with a buffer already on the net.
  set flop_sizes [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
  unset_dont_use $flop_sizes
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5 -verbose
  set_dont_use $flop_sizes
  report_corners "slew repair"

  # Crossing drivers
  # repair_design leaves the inputs of a few repeaters at the end of a slice
  # crossing over the slew limit (up to 471 ps on top_r9b, where BUFx4
  # drives 100 um of minimum-width M6). The buffer that drives each such pin
  # takes the BUFx8 of its threshold voltage.
  set electrical $::env(OBJECTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $electrical
  set stream [open $electrical]
  set text [read $stream]
  close $stream
  set upsized 0
  foreach {line name} [regexp -all -inline -line {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      utl::error FLW 1109 "slew report names $name, which is no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {![regexp {^BUFx[2-6]f?_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> flavour]} continue
      if {[$driver swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_$flavour]]} {
        incr upsized
      }
    }
  }
  utl::info FLW 1105 "$upsized buffers that drive a pin over the slew limit became BUFx8"
  report_corners "crossing drivers"

  # Drivers into the slices
  # Flat timing with the coupling between the levels reads paths into the
  # slices' pins worse than the slices' Liberty views do (scan_in[3] into
  # slice 0 on top_r14g: -15.7 ps flat, its input buffer a BUFx2 before
  # 45 um of wire). A small top buffer that drives a slice input on a path
  # under 110 ps of setup slack becomes the BUFx4f of its threshold voltage.
  set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == ege_slice" *] \
    -filter "direction == input"]
  set stronger {}
  foreach path [find_timing_paths -path_delay max -through $slice_inputs -slack_max 110 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {![$other isOutputSignal] || $driver in $stronger} continue
        if {[regexp {^BUFx[234]_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> flavour]} {
          $driver swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flavour]
          lappend stronger $driver
        }
      }
    }
  }
  utl::info FLW 1124 "[llength $stronger] buffers that drive a slice input on a path under 110 ps became BUFx4f"
  report_corners "slice drivers"


  # Legalization
  # New and resized cells join their area first and are the only ones to
  # move. A resized repeater (FIRM) keeps its place on its track, so the
  # cells that it now overlaps move instead, unless one is a tap. Every other
  # placed cell is locked around the legalizer.
  settle_cells
  set rows [row_index]
  set free {}
  set firm {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed_before($name)] || [$inst getPlacementStatus] ne "FIRM"} continue
    if {[lindex $placed_before($name) 0] eq [[$inst getMaster] getName]} continue
    foreach other [cells_beside $rows $inst] {
      dict set free [$other getName] 1
      if {[$other getPlacementStatus] eq "FIRM"} {
        $other setPlacementStatus PLACED
        lappend firm $other
      } elseif {[$other getPlacementStatus] eq "LOCKED" && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend firm $inst
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists placed_before($name)] || [$inst getPlacementStatus] ne "PLACED"} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$placed_before($name) eq $now && ![dict exists $free $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 1102 "placement violations [check_placement -verbose], [dict size $free] cells moved aside for resized repeaters"

  set edits [eco_write_edits $edit_list]
  utl::info FLW 1116 "$edits edits written to [file tail $edit_list]"
  exit
}

# Replay on the routed database
if {$::env(ECO_STEP) eq "apply"} {
  read_db $::env(RESULTS_DIR)/$eco_input.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  remove_fillers
  global_route -start_incremental

  set stream [open $edit_list]
  set records [split [string trim [read $stream]] \n]
  close $stream

  set changed {}
  set nets {}
  foreach record $records {
    switch [lindex $record 0] {
      inst {
        lassign $record - name master_name x y orient status
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          utl::error FLW 1117 "edit list names master $master_name, which the libraries lack"
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [odb::dbInst_create $block $master $name]
        } elseif {[$inst getMaster] ne $master} {
          $inst swapMaster $master
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        dict set changed $name 1
      }
      net {
        lassign $record - name pins
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $name]
        }
        lappend nets $net $pins
      }
    }
  }

  # Pins to their nets
  foreach {net pins} $nets {
    foreach pin $pins {
      if {[regexp {^(.+)/([^/]+)$} $pin -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
      } else {
        set term [$block findBTerm $pin]
      }
      if {$term eq "NULL"} {
        utl::error FLW 1118 "edit list puts $pin on [$net getName], which the database lacks"
      }
      if {[$term getNet] ne $net} {
        if {[$term getNet] ne "NULL"} {
          $term disconnect
        }
        $term connect $net
      }
    }
  }

  foreach record $records {
    switch [lindex $record 0] {
      remove_inst {
        odb::dbInst_destroy [$block findInst [lindex $record 1]]
      }
      remove_net {
        odb::dbNet_destroy [$block findNet [lindex $record 1]]
      }
    }
  }

  global_connect

  # The replay must give the chosen pins exactly.
  set mismatched 0
  foreach {net pins} $nets {
    if {[net_pins $net] ne $pins} {
      utl::warn FLW 1119 "[$net getName] has [net_pins $net] after the replay, not $pins"
      incr mismatched
    }
  }
  if {$mismatched} {
    utl::error FLW 1120 "$mismatched nets differ from the edit list"
  }
  utl::info FLW 1121 "[llength $records] edits replayed: [dict size $changed] cells, [expr {[llength $nets] / 2}] nets"

  # Nets to reroute
  # A net is routed again when it is in the edit list or when a cell on it
  # is. Every other net keeps its wire.
  set reroute {}
  foreach {net pins} $nets {
    dict set reroute $net 1
  }
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute $net 1
      }
    }
  }

  # Nets at the router's markers in the west block
  # The top's route ends after its last pass with violations in the pin
  # access beside the west pins, where the router's next pass would need more
  # memory than the machine has. Routed again alone, with every other wire
  # held, these nets get as many passes as the ECO's route allows.
  set marked 0
  if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
    set west_limit [[[$block findInst u_slice_0] getBBox] xMin]
    set stream [open $::env(ECO_DRC_REPORT)]
    set text [read $stream]
    close $stream
    set markers 0
    foreach {- sources x} [regexp -all -inline -line \
        {^\s*srcs:(.*)\n\s*bbox = \(([\d.]+),} $text] {
      if {[ord::microns_to_dbu $x] >= $west_limit} continue
      incr markers
      foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          utl::error FLW 1122 "route report names net $name, which the database lacks"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $reroute $net]} continue
        dict set reroute $net 1
        incr marked
      }
    }
    utl::info FLW 1123 "$markers router markers in the west block, $marked more nets to reroute"
  }

  # Windows routed afresh
  # Every net with a pin in a window of ECO_REROUTE_WINDOWS (x0 y0 x1 y1 in
  # um, one or more) is routed again. Only the marked nets themselves went
  # from 282 markers to 907 violations after seven passes on top_r14h, since
  # their neighbours' wires were held; with all of the window's nets free the
  # router has the room of the top's own route.
  if {[info exists ::env(ECO_REROUTE_WINDOWS)] && $::env(ECO_REROUTE_WINDOWS) ne ""} {
    set windowed 0
    foreach {x0 y0 x1 y1} $::env(ECO_REROUTE_WINDOWS) {
      set window [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
      set nets_here {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![in_window [$inst getBBox] $window]} continue
        foreach iterm [$inst getITerms] {
          lappend nets_here [$iterm getNet]
        }
      }
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[in_window $box $window]} {
              lappend nets_here [$bterm getNet]
            }
          }
        }
      }
      foreach net $nets_here {
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $reroute $net]} continue
        dict set reroute $net 1
        incr windowed
      }
    }
    utl::info FLW 1125 "$windowed more nets to reroute in the windows $::env(ECO_REROUTE_WINDOWS)"
  }

  # Global route of the nets to reroute
  # A database out of an earlier round keeps no guides on its held nets, and
  # the incremental global route gave none to the nets of a cell that was
  # resized in place (24 nets on top_r14k). Such a round routes the whole
  # top globally again; only the nets to reroute take the new guides into
  # the detailed route.
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/${eco_output}_congestion.rpt
  set missing 0
  foreach net [dict keys $reroute] {
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr missing
    }
  }
  if {$missing} {
    utl::info FLW 1126 "$missing nets to reroute have no guide after the incremental global route"
    log_cmd global_route -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/${eco_output}_congestion_full.rpt
  }

  set unguided {}
  foreach net [dict keys $reroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  utl::info FLW 1103 "[dict size $changed] cells new, resized or moved, [dict size $reroute] nets to reroute"
  if {[llength $unguided]} {
    utl::error FLW 1104 "[llength $unguided] nets to reroute have no route guide: $unguided"
  }

  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/${eco_output}_grt.odb
  file copy -force $::env(RESULTS_DIR)/$eco_input.sdc $::env(RESULTS_DIR)/${eco_output}_grt.sdc
  exit
}

# The router runs in a session of its own, since alone it peaked at 22 GB on
# the whole top.
if {$::env(ECO_STEP) eq "route"} {
  load_design ${eco_output}_grt.odb ${eco_output}_grt.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # Kept wires held as special wiring
  # In a new session the router takes a kept net's wire for initial routing.
  # Its first passes then neither route such a net nor count its wire as an
  # obstacle, so the new routes were laid across the kept wires (about
  # 500,000 violations after a fifth of the first pass on top_r9b). For the
  # route each kept net becomes a special net whose wire shapes are special
  # wires, which the router keeps clear of and never moves, and its own wire
  # is set aside and attached again afterwards.
  #
  # With ECO_KEPT_WIRES=routed the kept nets stay ordinary routed nets with
  # their guides (the router's own incremental mode): its first three passes
  # route only the nets without a wire, and from the fourth on it repairs
  # every marker that its checker finds, between any two wires, and may rip
  # up a kept net to do so. Held as special wiring, the kept wires are never
  # judged against the new ones for corner spacing and end of line, and
  # sign-off found 585 markers on top_r14l where the router counted 55.
  set kept_as [expr {[info exists ::env(ECO_KEPT_WIRES)] ? $::env(ECO_KEPT_WIRES) : "special"}]
  if {$kept_as ni {special routed}} {
    error "ECO_KEPT_WIRES must be special or routed, not '$kept_as'"
  }
  set held {}
  set saved_guides {}
  set shapes 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {$kept_as ne "special"} break
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    # the guides go back with the wire, so that a later route can take the
    # net as an ordinary routed one (ECO_KEPT_WIRES=routed)
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved_guides $net $guides
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  if {$kept_as eq "special"} {
    utl::info FLW 1106 "[expr {[llength $held] / 2}] nets hold their wires as $shapes special shapes"
  } else {
    set kept 0
    set unguided_kept 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      incr kept
      if {[llength [$net getGuides]] == 0} {
        incr unguided_kept
      }
    }
    if {$unguided_kept} {
      utl::error FLW 1128 "$unguided_kept of $kept kept routed nets have no route guide"
    }
    utl::info FLW 1129 "$kept nets keep their wires as routed nets with their guides"
  }

  set unguided 0
  set rerouted 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    incr rerouted
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  if {$unguided} {
    utl::error FLW 1107 "$unguided of $rerouted nets to route have no route guide"
  }
  utl::info FLW 1108 "$rerouted nets to route"

  # With no net to route that has a guide (only nets of one pin, which
  # need no wire), the router, which stops without guides (DRT-0626, the
  # spine step of run top_r18, which had no spine net to move), does not
  # run and the database is written again.
  if {$guided == 0} {
    utl::info FLW 1147 "no net to route has a guide; the router does not run"
    set ::strap_blockages {}
  } else {
    # Stored pin access
    # The router takes the access points stored in the database without their
    # link to it. The held nets' pins kept those points, and writing the
    # result stopped at them (DRT-0300, preferred access point not found), so
    # every stored point is cleared and the router works out the ones that it
    # needs, as it would from a DEF.
    set indexes {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
      if {[$inst getPinAccessIdx] >= 0} {
        dict set indexes [$inst getMaster] [$inst getPinAccessIdx] 1
      }
    }
    dict for {master used} $indexes {
      foreach index [dict keys $used] {
        $master clearPinAccess $index
      }
    }

    # the slices' supply straps held as obstructions, as in the flow's route
    source [file join [file dirname [info script]] top_drt_pre.tcl]
    # A kept routed net can stop the router in its first pass with DRT-1231, a
    # pin without an access point in the router's window (u_tile_east_7's
    # spare flops on top_r16a, twelve minutes in). Such a net loses its wire
    # and the route starts again, up to ECO_ROUTE_ATTEMPTS times.
    set attempts [expr {$kept_as eq "routed" && [info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 1}]
    set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    for {set attempt 1} {1} {incr attempt} {
      if {![catch {
        log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt \
          -output_maze $::env(RESULTS_DIR)/${eco_output}_maze.log \
          -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
      } message]} break
      if {$attempt >= $attempts || ![string match *DRT-1231* $message]} {
        error $message
      }
      set stream [open $route_log]
      set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
      set pin [lindex $found end]
      set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [regsub {^.*/} $pin {}]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        utl::error FLW 1131 "DRT-1231 on pin '$pin', which is on no kept routed net"
      }
      odb::dbWire_destroy [[$iterm getNet] getWire]
      utl::warn FLW 1130 "route $attempt stopped at $pin without an access point: [[$iterm getNet] getName] loses its wire, route again"
    }
  }
  source [file join [file dirname [info script]] top_drt_post.tcl]

  # Kept wires back
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide [dict get $saved_guides $net] {
      lassign $guide layer via_layer box congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }

  check_antennas -report_file $::env(REPORTS_DIR)/${eco_output}_antennas.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/$eco_output.odb
  orfs_write_sdc $::env(RESULTS_DIR)/$eco_output.sdc
}
