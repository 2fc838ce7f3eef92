# Slice detailed route, after the router

# Leftover violations
# The router stops after DETAILED_ROUTE_END_ITERATION passes. In the third
# routed run 13 spacing violations between tag clock nets stayed through
# three more passes of 13 to 20 minutes each, so the nets named in the
# violations left at the end are ripped up and routed again around the rest,
# twice at most.
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 0} {1} {incr round} {
  set nets {}
  set violations 0
  set report [open $drc_report r]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    foreach {token name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $report
  utl::info FLW 934 "$violations routing violations after [expr {$round ? "rip-up round $round" : "the router"}]"
  if {!$violations || $round == 2} break

  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 933 "net $name of the routing report not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 935 "[llength $nets] nets ripped up"
  detailed_route {*}$::all_args
}
