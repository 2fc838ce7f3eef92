# Slew ECO on the routed top, in two sessions (ECO_STEP = repair, then route)
# Setup and hold are left to the threshold-voltage swaps of the final report
# (top_vt_swap.tcl), which need no new wires.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_areas.tcl]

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

if {$::env(ECO_STEP) ni {repair route}} {
  error "ECO_STEP must be repair or route, not '$::env(ECO_STEP)'"
}

if {$::env(ECO_STEP) eq "repair"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]

  # Parasitics
  # One extraction with the flow's rules, read once for each corner. Read
  # this way, top_r9b's hold came out as sign-off's (-17.7 ps slow, -24.0 ps
  # fast).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_extracted.spef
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
  foreach inst [$block getInsts] {
    set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }

  remove_fillers
  global_route -start_incremental

  # Slew and capacitance
  # A small margin on the extracted wires, so that only the nets that
  # sign-off would judge over the limit get new cells. The scan flops may
  # take a larger size here: an input register at the west pins drives its
  # lane inverter and the next flop's SI some 30 um away, up to 427 ps of
  # slew at its QN on top_r14 with a buffer already on the net.
  set flop_sizes [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
  unset_dont_use $flop_sizes
  log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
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
    if {[lindex $placed_before($name) 0] eq [[$inst getMaster] getName] && ![dict exists $free $name]} {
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

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists placed_before($name)] || $placed_before($name) ne $now} {
      dict set changed $name 1
    }
  }

  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # Nets to reroute
  # A net is routed again when it is new, when its pins changed, or when a
  # cell on it is new, resized or moved. Every other net keeps its wire.
  set reroute 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} continue
    incr reroute
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  utl::info FLW 1103 "[dict size $changed] cells new, resized or moved, $reroute nets to reroute"
  if {$unguided} {
    utl::error FLW 1104 "$unguided nets to reroute have no route guide"
  }

  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}

# The router runs in a session of its own, since alone it peaked at 22 GB on
# the whole top.
if {$::env(ECO_STEP) eq "route"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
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
  set held {}
  set shapes 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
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
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  utl::info FLW 1106 "[expr {[llength $held] / 2}] nets hold their wires as $shapes special shapes"

  set unguided 0
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr rerouted
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 1107 "$unguided of $rerouted nets to route have no route guide"
  }
  utl::info FLW 1108 "$rerouted nets to route"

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
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  source [file join [file dirname [info script]] top_drt_post.tcl]

  # Kept wires back
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }

  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
}
