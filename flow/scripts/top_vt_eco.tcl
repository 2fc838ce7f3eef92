# Threshold-voltage ECO on the routed top, written as 6_1_fill.odb
# Setup, slew and hold on the routed top's own extraction, by swaps that
# keep every cell's outline and pins, so the wires stay as routed. The
# constraints are the project's SDC with the port budgets on the built tree,
# as sign-off reads them; the SDC that the flow writes gave a TNS of -1.4 ns
# on top_r14 where sign-off read -6.4 ns.
#
# Two sessions (VT_SWAP_STEP = choose, then apply). Extraction re-encodes
# the routed wires, and written back that way they lost the router's
# minimum-area patches (four M2 wires of top_r14f missing from its GDS), so
# the swaps are chosen on an extracted copy and applied to the routed
# database as it was read.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] top_vt_swap.tcl]
read_db $::env(RESULTS_DIR)/$::env(VT_SWAP_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set swap_list $::env(RESULTS_DIR)/6_1_vt_swaps.txt

if {$::env(VT_SWAP_STEP) eq "apply"} {
  set stream [open $swap_list]
  set applied 0
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      utl::error FLW 1114 "swap list names $name as $from, which the database does not hold"
    }
    vt_swap_master $inst $to
    incr applied
  }
  close $stream
  utl::info FLW 1115 "$applied threshold-voltage swaps applied"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}
if {$::env(VT_SWAP_STEP) ne "choose"} {
  error "VT_SWAP_STEP must be choose or apply, not '$::env(VT_SWAP_STEP)'"
}

# Parasitics
set spef $::env(OBJECTS_DIR)/vt_swap.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
# The slices' Liberty views time a crossing through their lanes more
# kindly than flat timing with the coupling between the levels does: on
# top_r14v the R stations' west-to-mid hop kept +66.3 ps here and -37.2 ps
# flat, and scan_in[3] into slice 0 +39.0 and -29.7 ps. Paths through the
# slices' pins are therefore swapped to 110 ps of setup slack.
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == ege_slice" *]]
vt_report_corners before
vt_repair $::env(SETUP_SLACK_MARGIN) 5.0 8 $slice_pins 110.0
vt_report_corners after

# swaps and threshold-voltage share
set stream [open $swap_list w]
set swapped 0
set cells 0
set fastest 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$before([$inst getName]) ne $master} {
    puts $stream [list [$inst getName] $before([$inst getName]) $master]
    incr swapped
  }
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr cells
    if {$vt eq "SL"} {
      incr fastest
    }
  }
}
close $stream
utl::info FLW 1111 [format "%d cells to change threshold voltage (6_1_vt_swaps.txt); SLVT %d of %d logic cells" \
  $swapped $fastest $cells]
