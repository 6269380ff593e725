# Layout picture of a stage's database, for runs/
# Without an area the GUI, kept offscreen, wrote no image, so the die is given.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
save_image -area $area -width 800 $::env(PICTURE_PNG)
exit
