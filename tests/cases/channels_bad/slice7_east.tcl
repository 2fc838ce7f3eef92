# Placed top with u_slice_7 moved 0.864 um (two sites) east, into the east block
# Run with CHANNELS_BAD_IN and CHANNELS_BAD_OUT set.
read_db $::env(CHANNELS_BAD_IN)
set slice [[ord::get_db_block] findInst u_slice_7]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + [ord::microns_to_dbu 0.864]}] $y
$slice setPlacementStatus FIRM
write_db $::env(CHANNELS_BAD_OUT)
