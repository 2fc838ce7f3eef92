# Read-back of one level's hand-off views in OpenROAD, one step a session
set level $::env(VIEWS_LEVEL)
set folder $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set corners {slow typical fast}
set failures {}

proc fail {message} {
  global failures
  puts "VIEWS FAIL $message"
  lappend failures $message
}

# bit names of a Liberty cell, buses expanded
proc liberty_pins {cell} {
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus] && ![$pin is_bundle]} {
      lappend names [get_name $pin]
    }
  }
  return [lsort $names]
}

proc lef_pins {master} {
  set names {}
  foreach terminal [$master getMTerms] {
    lappend names [$terminal getName]
  }
  return [lsort $names]
}

# whether a driver, pin or input port, reaches any load
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

# at most a few names of a difference
proc sample {names} {
  set text [join [lrange $names 0 4] " "]
  if {[llength $names] > 5} {
    append text " ..."
  }
  return $text
}

proc compare {what expected found} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] pins missing ([sample $missing]), [llength $extra] extra ([sample $extra])"
  }
}

# technology, cells and the macros of the level
source $::env(VIEWS_PLATFORM_TCL)
read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}

if {$step eq "abstract"} {
  # LEF against the technology
  read_lef $folder/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef defines no macro $level"
  } else {
    set pins [lef_pins $master]
    set shapes 0
    foreach terminal [$master getMTerms] {
      foreach pin [$terminal getMPins] {
        incr shapes [llength [$pin getGeometry]]
      }
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    puts "VIEWS LEF $level $width x $height um, [llength $pins] pins, $shapes pin shapes"
    if {$shapes < [llength $pins]} {
      fail "$level.lef has pins without a shape"
    }

    # Liberty of each corner, each against the LEF's pins
    foreach corner $corners {
      read_liberty $folder/${level}_$corner.lib
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {![llength $cell]} {
        fail "${level}_$corner.lib has no cell $level"
        continue
      }
      set arcs [llength [$cell timing_arc_sets]]
      puts "VIEWS Liberty $level $corner [llength [liberty_pins $cell]] pins, $arcs arc sets"
      if {!$arcs} {
        fail "${level}_$corner.lib has no timing arcs"
      }
      compare "${level}_$corner.lib against $level.lef" $pins [liberty_pins $cell]
    }
  }
}

if {$step eq "parasitics"} {
  # netlist linked to the cells, the macros' LEF and each corner's Liberty
  foreach lef $::env(VIEWS_MACRO_LEFS) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [concat $::env(VIEWS_LIBS_$corner) $::env(VIEWS_MACRO_LIBS_$corner) $::env(VIEWS_SHARED_LIBS)] {
      read_liberty -corner $corner $library
    }
  }
  read_verilog $folder/$level.v
  link_design $level
  set block [ord::get_db_block]
  puts "VIEWS netlist $level [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

  # each corner's SPEF onto the netlist, and the drivers that it leaves out
  # A driver with no load, such as a clock tree's dummy load cell or an
  # unread input, has nothing to annotate.
  foreach corner $corners {
    read_spef -name $corner -corner $corner $folder/${level}_$corner.spef
    with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
    set file [open $::env(VIEWS_LOG_DIR)/${level}_${corner}_annotation.rpt w]
    puts $file $annotation
    close $file

    set found {}
    set listed {}
    set section ""
    foreach line [split $annotation \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        dict set found $section $count
        dict set listed $section {}
      } elseif {[regexp {^ (\S+)$} $line -> driver] && $section ne ""} {
        dict lappend listed $section $driver
      }
    }
    set loaded {}
    set counts {}
    foreach section {unannotated {partially unannotated}} {
      if {![dict exists $found $section] || [dict get $found $section] != [llength [dict get $listed $section]]} {
        fail "$corner: report_parasitic_annotation gave no readable list of $section drivers"
        continue
      }
      foreach driver [dict get $listed $section] {
        if {[has_load $driver]} {
          lappend loaded $driver
        }
      }
      lappend counts [llength [dict get $listed $section]]
    }
    puts "VIEWS SPEF $level $corner [join $counts { and }] unannotated and partially annotated drivers,\
      [llength $loaded] of them with a load (at most $::env(VIEWS_UNANNOTATED))"
    if {[llength $loaded] > $::env(VIEWS_UNANNOTATED)} {
      fail "$corner: [llength $loaded] loaded drivers without parasitics ([sample $loaded])"
    }
  }
}

if {[string match "constraints *" $step]} {
  # one mode's SDC on the netlist at the slow corner
  set mode [lindex $step 1]
  foreach lef $::env(VIEWS_MACRO_LEFS) {
    read_lef $lef
  }
  foreach library [concat $::env(VIEWS_LIBS_slow) $::env(VIEWS_MACRO_LIBS_slow) $::env(VIEWS_SHARED_LIBS)] {
    read_liberty $library
  }
  read_verilog $folder/$level.v
  link_design $level
  read_sdc $folder/${level}_$mode.sdc
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  puts "VIEWS SDC $level $mode clocks $clocks"
  if {$clocks ne {clk ring_clk}} {
    fail "${level}_$mode.sdc defines the clocks {$clocks}, not clk and ring_clk"
  }
}

if {[llength $failures]} {
  puts "VIEWS $step FAIL [llength $failures] findings"
  exit 1
}
puts "VIEWS $step PASS"
