# clk spine
# The stock builder spread clk over 405 to 1,310 ps across the strip (653 ps
# of skew, -1,005 ps of setup slack), and a spine run from the pin to the
# east end lost 80 ps at every channel. Here the pin feeds the spine's middle
# in channel 3|4 through one BUFx24 in each area on the way, and two chains
# run from there to the west and east blocks, one BUFx24 an area. A buffer
# and about 100 um of wire, one hop, cost the same everywhere, so every
# consumer gets as many hops as it lacks against the farthest areas: a pad
# of BUFx24s that alternate 50 um above and below the middle of its area.
# Each slice's clk pin hangs on the pad of the area west of it. The top's
# clk sinks of an area hang on a tap buffer there, under which the builder
# grows only local trees, and TAP_DELAYS (area, buffers) more buffers bring
# each area's registers level with the slices' own, whose trees are longer.
# GATE_DELAYS does the same for the clock gates of an area, and
# SLICE_HOP_TRIMS (area, hops) shortens a slice's pad chain where the pad
# hops, slower than the spine's, leave its pin late, and SLICE_PIN_DELAYS
# (area, buffers) puts delay buffers between the pad chain and the slice's
# pin, so that a pin can move by less than a pad hop.
set block [ord::get_db_block]
set db [ord::get_db]
set spine_master [$db findMaster BUFx24_ASAP7_75t_L]
set tap_master [$db findMaster BUFx12_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set swing 50000

# area centres, west block to east block, in DBU
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ege_slice"} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set spots [list [expr {[lindex $slices 0 0] - 5000}]]
for {set k 0} {$k < [llength $slices] - 1} {incr k} {
  lappend spots [expr {([lindex $slices $k 1] + [lindex $slices [expr {$k + 1}] 0]) / 2}]
}
lappend spots [expr {[lindex $slices end 1] + 5000}]
set centre 4
set reach [expr {max($centre, [llength $spots] - 1 - $centre)}]

proc new_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# top clk sinks by area
set clock [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ege_slice"} continue
  set x [[$inst getBBox] xMin]
  set area 0
  for {set k 0} {$k < [llength $slices]} {incr k} {
    if {$x > [lindex $slices $k 0]} {
      set area [expr {$k + 1}]
    }
  }
  dict lappend sinks $area $iterm
}

# feed from the pin to the middle, then a chain to each end
set net $clock
for {set area 0} {$area <= $centre} {incr area} {
  set net [new_buffer $spine_master clk_feed_$area [lindex $spots $area] $middle $net]
}
set spine [dict create $centre $net]
foreach step {-1 1} {
  set net [dict get $spine $centre]
  for {set area [expr {$centre + $step}]} {$area >= 0 && $area < [llength $spots]} {incr area $step} {
    set net [new_buffer $spine_master clk_spine_$area [lindex $spots $area] [expr {$middle + 1080}] $net]
    dict set spine $area $net
  }
}

# pads, slice pins and taps
proc pad {spine_master name x middle swing hops net} {
  for {set hop 0} {$hop < $hops} {incr hop} {
    set y [expr {$hop % 2 ? $middle + $swing : $middle - $swing}]
    set net [new_buffer $spine_master ${name}_$hop $x $y $net]
  }
  return $net
}
set tap_delays [dict create {*}$::env(TAP_DELAYS)]
set gate_delays [dict create {*}$::env(GATE_DELAYS)]
set hop_trims [dict create {*}$::env(SLICE_HOP_TRIMS)]
set pin_delays [dict create {*}$::env(SLICE_PIN_DELAYS)]
set ::clock_tap_nets {}
for {set area 0} {$area < [llength $spots]} {incr area} {
  set x [lindex $spots $area]
  set hops [expr {$reach - abs($area - $centre)}]
  if {$area < [llength $slices]} {
    set trim [expr {[dict exists $hop_trims $area] ? [dict get $hop_trims $area] : 0}]
    set pin [[lindex $slices $area 2] findITerm clk]
    set pin_net [pad $spine_master clk_slice_pad_$area [expr {$x - 2160}] $middle $swing \
      [expr {$hops + $trim}] [dict get $spine $area]]
    set delays [expr {[dict exists $pin_delays $area] ? [dict get $pin_delays $area] : 0}]
    for {set delay 0} {$delay < $delays} {incr delay} {
      set pin_net [new_buffer $delay_master clk_slice_delay_${area}_$delay [expr {$x - 2160}] \
        [expr {$middle - 2160 * ($delay + 2)}] $pin_net]
    }
    $pin disconnect
    $pin connect $pin_net
    utl::info FLW 1143 "clk slice [[lindex $slices $area 2] getName]: [expr {$hops + $trim}] pad hops and $delays delay buffers"
  }
  if {![dict exists $sinks $area]} continue
  set pad_net [pad $spine_master clk_area_pad_$area [expr {$x + 2160}] $middle $swing $hops [dict get $spine $area]]

  # registers
  set net $pad_net
  set delays [expr {[dict exists $tap_delays $area] ? [dict get $tap_delays $area] : 0}]
  for {set delay 0} {$delay < $delays} {incr delay} {
    set net [new_buffer $delay_master clk_tap_delay_${area}_$delay $x [expr {$middle - 2160 * ($delay + 2)}] $net]
  }
  set tap [new_buffer $tap_master clk_tap_$area $x [expr {$middle + 4320}] $net]
  lappend ::clock_tap_nets [$tap getName]

  # Clock gates add their own delay and a deeper tree under them. An area
  # named in GATE_DELAYS hangs its gates on a branch of their own with that
  # many delay buffers (-1: on the pad's net itself, without a tap buffer);
  # the others hang them on the registers' tap. A gate clocked ahead of the
  # registers that drive its enable takes that lead off the enable path.
  set gate_pins {}
  set registers 0
  foreach iterm [dict get $sinks $area] {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      $iterm connect $tap
      incr registers
    }
  }
  set gates [expr {[dict exists $gate_delays $area] ? [dict get $gate_delays $area] : "tap"}]
  set gate_net $tap
  if {[llength $gate_pins] && $gates ne "tap"} {
    set gate_net $pad_net
    for {set delay 0} {$delay < $gates} {incr delay} {
      set gate_net [new_buffer $delay_master clk_gate_delay_${area}_$delay [expr {$x + 1080}] \
        [expr {$middle - 2160 * ($delay + 2)}] $gate_net]
    }
    if {$gates >= 0} {
      set gate_net [new_buffer $tap_master clk_gate_tap_$area [expr {$x + 1080}] [expr {$middle + 6480}] $gate_net]
      lappend ::clock_tap_nets [$gate_net getName]
    }
  }
  foreach iterm $gate_pins {
    $iterm connect $gate_net
  }
  utl::info FLW 991 "clk area $area: $registers sinks on [$tap getName] after $hops pad hops and $delays delay buffers,\
    [llength $gate_pins] clock gates on [$gate_net getName] after $gates"
}

# The builder makes trees only under the nets it is given: the taps, every
# clock gate's output and ring_clk. It cannot find a net whose name holds
# an escaped bracket (CTS-0056), so such gated nets lose their brackets.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[string first "\\" [$net getName]] >= 0} {
      $net rename [string map {"\\\[" _ "\\\]" _} [$net getName]]
    }
    lappend gated [$net getName]
  }
}
set ring [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -clk_nets [concat $::clock_tap_nets $gated [list $ring]]]
utl::info FLW 992 "clock tree nets: [llength $::clock_tap_nets] taps, [llength $gated] gated, $ring"
