# die one site narrower and core one row taller than the frozen outline
read_db build/flow/place.odb
set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $site_width}] [$die yMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $row_height}]]

file mkdir build/flow/cases
write_db build/flow/cases/outline_moved.odb
