# Slice floorplan moved to the next larger 1:2 outline, 95.04 x 190.08 um
# Run with UTIL_BAD_IN and UTIL_BAD_OUT set. Cells and rows stay where they are.
read_db $::env(UTIL_BAD_IN)
set block [ord::get_db_block]
set width [ord::microns_to_dbu 95.04]
set height [ord::microns_to_dbu 190.08]
$block setDieArea [odb::new_Rect 0 0 $width $height]
$block setCoreArea [odb::new_Rect 0 0 $width $height]
write_db $::env(UTIL_BAD_OUT)
