# SLVT share of the standard cells at each level and overall with the slice counted eight times, tie cells in, fillers, decaps and taps out

proc fail {message} {
  puts "SLVT FAIL $message"
  exit 1
}

foreach variable {SLVT_SLICE_ODB SLVT_TOP_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "cannot read $::env($variable)"
  }
}

# Fillers and decaps (CORE_SPACER) and taps are placed by the flow to fill
# rows and carry no signal, so they do not count as cells here.
proc count_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create cells 0 slvt 0 left_out 0 slices 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name eq "ege_slice"} {
        dict incr counts slices
      }
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      dict incr counts left_out
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|R|L)$} $name -> flavour]} {
      fail "no threshold flavour in the name of $name ([$inst getName]) in $path"
    }
    dict incr counts cells
    if {$flavour eq "SL"} {
      dict incr counts slvt
    }
  }
  odb::dbDatabase_destroy $db
  if {[dict get $counts cells] == 0} {
    fail "no standard cells in $path"
  }
  return $counts
}

proc share {slvt cells} {
  return [expr {100.0 * $slvt / $cells}]
}

set slice [count_cells $::env(SLVT_SLICE_ODB)]
set top [count_cells $::env(SLVT_TOP_ODB)]
if {[dict get $top slices] != 8} {
  fail "[dict get $top slices] ege_slice instances in $::env(SLVT_TOP_ODB), not 8"
}

# levels and the whole strip
set failed 0
set words {}
foreach level {slice top} {
  set counts [set $level]
  set percent [share [dict get $counts slvt] [dict get $counts cells]]
  puts [format "%s: %d SLVT of %d cells, %d fillers, decaps and taps left out" \
    $level [dict get $counts slvt] [dict get $counts cells] [dict get $counts left_out]]
  lappend words [format "%s %.1f%%" $level $percent]
  if {$percent > 35.0} {
    set failed 1
  }
}
set slvt [expr {8 * [dict get $slice slvt] + [dict get $top slvt]}]
set cells [expr {8 * [dict get $slice cells] + [dict get $top cells]}]
set percent [share $slvt $cells]
puts "overall: $slvt SLVT of $cells cells"
lappend words [format "overall %.1f%%" $percent]
if {$percent > 35.0} {
  set failed 1
}

set result "[join $words {, }] (at most 35%), top from [file tail $::env(SLVT_TOP_ODB)]"
if {$failed} {
  fail $result
}
puts "SLVT PASS $result"
