# Top timing view for one corner, and the top LEF with the slow corner
source $::env(PLATFORM_TCL)

set corner $::env(VIEWS_CORNER)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)

# cell libraries of the corner and the slice's own view of it
# LIB_FILES names the slice's slow view at every corner, so the lists are
# taken by corner here.
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_liberty $::env(VIEWS_SLICE_RESULTS)/ege_slice_$corner.lib

# routed top with its extraction
set ::timing_view 1
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name ege_top_$corner -cell_name ege_top $out/ege_top_$corner.lib

if {$corner eq "slow"} {
  # LEF
  # Pins as placed, obstructions over the whole die on M1 to M8, and the
  # supplies only where the bumps meet them. The top routes on M1 to M7 over
  # all of its area and lays its grid's straps on M8, so no layer below M9 has
  # room for the chip's wires. The supply pins keep their M9 straps and lose
  # the M1, M2, M6 and M8 shapes that the writer adds from the grid.
  write_abstract_lef $::env(VIEWS_WORK)/ege_top_pins.lef
  set source [open $::env(VIEWS_WORK)/ege_top_pins.lef]
  set text [read $source]
  close $source

  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set cover "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append cover "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
  }
  append cover "  END\n"

  set start [string first "  OBS\n" $text]
  if {$start < 0} {
    error "write_abstract_lef gave no obstructions"
  }
  set stop [expr {[string first "  END\n" $text $start] + 5}]
  set text [string replace $text $start $stop $cover]

  foreach rail {VDD VSS} {
    set start [string first "  PIN $rail\n" $text]
    set stop [expr {[string first "  END $rail\n" $text $start] - 1}]
    set section [string range $text $start $stop]
    set straps [regexp -inline {      LAYER M9 ;\n(?:        RECT[^\n]*\n)+} $section]
    if {![llength $straps]} {
      error "no M9 shape in the $rail pin"
    }
    regsub {    PORT\n.*    END\n} $section "    PORT\n[lindex $straps 0]    END\n" section
    set text [string replace $text $start $stop $section]
  }

  set output [open $out/ege_top.lef w]
  puts -nonewline $output $text
  close $output
}
