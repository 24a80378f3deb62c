# tiles in one column, tile_0 beside the root region and tile_7 at the north
set block [ord::get_db_block]
set x [[odb::dbIntProperty_find $block spine_width] getValue]
set y [[odb::dbIntProperty_find $block root_height] getValue]
set channel_height [[odb::dbIntProperty_find $block channel_height] getValue]

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "binning_tile"} continue
  $inst getName
}]]
foreach name $tiles {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set y [expr {$y + [[$inst getMaster] getHeight] + $channel_height}]
}
