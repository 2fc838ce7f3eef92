# Scan helpers shared by the head insertion and the stitch

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Scan flops of the top by domain: a dict from clk and ring_clk to flops.
# Synchronizer flops were left plain by the scan swap, so no chain can end on
# a first stage.
proc scan_flops_by_domain {} {
  set domains [dict create clk {} ring_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      utl::error FLW 961 "[$inst getName] is clocked from '$root', neither clk nor ring_clk"
    }
    dict lappend domains $root $inst
  }
  return $domains
}

# chain number of each domain's flops: core flops on chains 0 to 6, ring flops on 7
set ::scan_core_chains 7

proc scan_chains_of {domain} {
  if {$domain eq "clk"} {
    return {0 1 2 3 4 5 6}
  }
  return {7}
}

# The slices west to east
proc slices_west_to_east {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
}
