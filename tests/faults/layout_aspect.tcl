# Deliberate test bug: the die keeps its height and grows to eight times as wide
read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMin] + 8 * [$die dy]}] [$die yMax]
$block setDieArea $wider
write_db $::env(OUT)
