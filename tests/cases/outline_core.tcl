read_db $::env(CASE_DB)
set block [ord::get_db_block]

# The core keeps its south-west corner and is stretched by the given factors.
set core [$block getCoreArea]
set width [expr {round([$core dx] * $::env(CASE_SCALE_X))}]
set height [expr {round([$core dy] * $::env(CASE_SCALE_Y))}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [expr {[$core yMin] + $height}]]
puts "case: core [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um"
write_db $::env(CASE_OUT)
