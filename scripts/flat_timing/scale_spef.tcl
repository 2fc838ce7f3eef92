# Copy of a SPEF with every capacitance scaled, a bad input for the flat timing check
# usage: tclsh scripts/flat_timing/scale_spef.tcl IN_SPEF FACTOR OUT_SPEF
lassign $argv input factor output
if {![string is double -strict $factor] || $factor <= 1} {
  puts stderr "scale_spef: factor must be a number above 1"
  exit 1
}
set in [open $input]
set out [open $output w]
fconfigure $out -buffersize 1048576

# Ground and coupling capacitances are the last field of each line in a
# net's *CAP section, and the *D_NET line carries the net's total.
set section ""
set scaled 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
    set line "*D_NET $net [expr {$total * $factor}]"
    set section ""
  } elseif {[string index $line 0] eq "*"} {
    regexp {^\*(\S+)} $line -> section
  } elseif {$section eq "CAP" && [regexp {^(\d+ .*\s)(\S+)$} $line -> head value]} {
    set line "$head[expr {$value * $factor}]"
    incr scaled
  }
  puts $out $line
}
close $in
close $out

if {!$scaled} {
  puts stderr "scale_spef: no capacitance found in $input"
  exit 1
}
puts "scale_spef: $scaled capacitances times $factor in $output"
