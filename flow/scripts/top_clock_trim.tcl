# Clock trim on the routed top: the choose session of an ECO (top_eco.tcl
# then replays the edit list on the routed database and routes the nets of
# the changed cells again).
#
# CLOCK_TRIM lists (domain, ps) pairs: how much earlier (negative) or later
# each clock domain should be clocked, as scripts/flat_timing/skew_plan.py
# gives them from the boundary-skew pairs of the routed top. A domain is a
# slice (S0 to S7: the cell that drives its clk pin) or an area of the top
# (W, M34, M45, E: the tap buffer of the west block, channel 3|4, channel
# 4|5 or the east block). Each such cell takes the buffer, of any drive and
# threshold voltage no wider than its own, whose arrival at the cell's load
# (the slice pin, or the tap's output) on the extracted wires comes closest
# to the asked shift. Only masters change, in place.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $::env(RESULTS_DIR)/$eco_input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/${eco_output}_extracted.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set taps {W clk_tap_0 M34 clk_tap_4 M45 clk_tap_5 E clk_tap_8}
proc trim_cell {domain} {
  global taps block
  if {[regexp {^S([0-7])$} $domain -> index]} {
    set pin [[$block findInst u_slice_$index] findITerm clk]
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        # a cell that drives more than the pin would move the others too
        if {[llength [[$pin getNet] getITerms]] != 2} {
          utl::error FLW 1145 "the clk pin of u_slice_$index shares its net; no cell of its own to trim"
        }
        return [list [[$iterm getInst] getName] u_slice_$index/clk]
      }
    }
    utl::error FLW 1145 "no driver on the clk pin of u_slice_$index"
  }
  if {[dict exists $taps $domain]} {
    set name [dict get $taps $domain]
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 1145 "no tap buffer $name for $domain"
    }
    return [list $name $name/Y]
  }
  utl::error FLW 1145 "CLOCK_TRIM names $domain, which is no slice or area"
}

set candidates {}
foreach size {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
  foreach threshold {SL L R} {
    if {[get_lib_cells -quiet */${size}_ASAP7_75t_$threshold] ne ""} {
      lappend candidates ${size}_ASAP7_75t_$threshold
    }
  }
}

set edits {}
foreach {domain shift} $::env(CLOCK_TRIM) {
  lassign [trim_cell $domain] cell load
  set inst [$block findInst $cell]
  set original [[$inst getMaster] getName]
  set width [[$inst getMaster] getWidth]
  set before [get_property [get_pins $load] arrival_max_rise]
  set best $original
  set best_error [expr {abs($shift)}]
  set best_arrival $before
  foreach candidate $candidates {
    if {$candidate eq $original || [[$db findMaster $candidate] getWidth] > $width} continue
    replace_cell $cell $candidate
    set arrival [get_property [get_pins $load] arrival_max_rise]
    set error [expr {abs($arrival - $before - $shift)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
      set best_arrival $arrival
    }
  }
  replace_cell $cell $best
  utl::info FLW 1146 [format "clock trim %s: %s %s -> %s, %.1f -> %.1f ps at %s (asked %+.1f)" \
    $domain $cell $original $best $before $best_arrival $load $shift]
  if {$best ne $original} {
    lappend edits [list inst $cell $best {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

set stream [open $::env(RESULTS_DIR)/${eco_output}_edits.txt w]
foreach edit $edits {
  puts $stream $edit
}
close $stream
utl::info FLW 1116 "[llength $edits] edits written to ${eco_output}_edits.txt"
