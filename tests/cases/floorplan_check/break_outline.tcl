read_db $::env(BREAK_SOURCE)
set block [[[ord::get_db] getChip] getBlock]

# the die grows north by a fifth of its height, which puts the outline below 1.9:1
set die [$block getDieArea]
set taller [expr {[$die yMax] + [$die dy] / 5}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $taller]
puts "die now [$die dx] by [expr {$taller - [$die yMin]}] database units"

write_db $::env(BREAK_DB)
