# The die cut to a square outline around an unchanged core
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
