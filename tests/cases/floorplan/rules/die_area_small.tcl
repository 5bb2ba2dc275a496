# Takes a tenth off the die's height, below the goal's band.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - [$die dy] / 10}]]
