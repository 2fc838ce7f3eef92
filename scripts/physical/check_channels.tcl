# Channel width: the gap between the outlines of neighbouring placed slice instances in the top, at most 12 um each

proc fail {message} {
  puts "CHANNELS FAIL $message"
  exit 1
}

if {![info exists ::env(CHANNELS_ODB)] || $::env(CHANNELS_ODB) eq ""} {
  fail "CHANNELS_ODB is not set"
}
if {![file readable $::env(CHANNELS_ODB)]} {
  fail "cannot read $::env(CHANNELS_ODB)"
}
read_db $::env(CHANNELS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# slices west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ege_slice"} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
}
if {[llength $slices] != 8} {
  fail "[llength $slices] ege_slice instances in $::env(CHANNELS_ODB), not 8"
}
set slices [lsort -integer -index 0 $slices]

# channels
set failed 0
set widest 0
set widths {}
for {set k 1} {$k < 8} {incr k} {
  lassign [lindex $slices [expr {$k - 1}]] west_low west_high west_bottom west_top west_name
  lassign [lindex $slices $k] east_low east_high east_bottom east_top east_name
  if {$east_bottom >= $west_top || $west_bottom >= $east_top} {
    fail "$west_name and $east_name do not face each other across a channel"
  }
  set width [ord::dbu_to_microns [expr {$east_low - $west_high}]]
  puts [format "channel %d|%d between %s and %s: %.3f um" [expr {$k - 1}] $k $west_name $east_name $width]
  lappend widths [format "%.3f" $width]
  if {$width <= 0 || $width > 12.0} {
    set failed 1
  }
  set widest [expr {max($widest, $width)}]
}

# blocks of the top at either end
set west_block [ord::dbu_to_microns [expr {[lindex $slices 0 0] - [$die xMin]}]]
set east_block [ord::dbu_to_microns [expr {[$die xMax] - [lindex $slices end 1]}]]
set result [format "channels %s um, widest %.3f (at most 12); west block %.3f um, east block %.3f um, in %s" \
  [join $widths " "] $widest $west_block $east_block [file tail $::env(CHANNELS_ODB)]]
if {$failed} {
  fail $result
}
puts "CHANNELS PASS $result"
