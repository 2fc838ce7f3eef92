# Constraints of one mode, as sign-off reads them on the routed level
source $::env(PLATFORM_TCL)

set mode $::env(VIEWS_MODE)
set results $::env(VIEWS_RESULTS)

# every corner at once, so that each port's reference register is the one
# nearest the mean clock arrival at all three
# The slice's SRAM views are typical only and serve every corner.
define_corners slow typical fast
foreach {corner libraries} {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} {
  set macros $::env(ADDITIONAL_LIBS)
  if {$::env(DESIGN_NAME) eq "ege_top"} {
    set macros $::env(VIEWS_SLICE_RESULTS)/ege_slice_$corner.lib
  }
  foreach library [concat $::env($libraries) $macros] {
    read_liberty -corner $corner $library
  }
}

read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set sdc $::env(VIEWS_OUT)/$::env(DESIGN_NAME)_$mode.sdc
write_sdc -no_timestamp $sdc

# The writer states no units.
set input [open $sdc]
set text [read $input]
close $input
set output [open $sdc w]
puts $output "# $::env(DESIGN_NAME) in mode $mode, written on the routed layout by views_sdc.tcl from [file tail $::env(SDC_FILE)]"
puts $output "# Times are in ps and capacitances in fF."
puts -nonewline $output $text
close $output
