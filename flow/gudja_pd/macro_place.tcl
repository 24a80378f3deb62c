# tiles in one column, tile_0 beside the root region and tile_7 at the north
set block [ord::get_db_block]
set x [[odb::dbIntProperty_find $block spine_width] getValue]
set y [[odb::dbIntProperty_find $block root_height] getValue]
set channel_height [[odb::dbIntProperty_find $block channel_height] getValue]

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "binning_tile"} continue
  $inst getName
}]]

# The tile's pins lie on its own tracks, so each tile starts on a multiple of the track
# pitches of its pin layers. Pins between the top's tracks had no access point (DRT-0073).
set step 1
foreach mterm [[[$block findInst [lindex $tiles 0]] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pitch [lindex [[$block findTrackGrid [$box getTechLayer]] getGridPatternY 0] 2]
      set a $step
      set b $pitch
      while {$b} {
        set b [expr {$a % [set a $b]}]
      }
      set step [expr {$step * $pitch / $a}]
    }
  }
}

set index 0
foreach name $tiles {
  set inst [$block findInst $name]
  set planned [expr {$y + $index * ([[$inst getMaster] getHeight] + $channel_height)}]
  $inst setOrient R0
  $inst setLocation $x [expr {round(double($planned) / $step) * $step}]
  $inst setPlacementStatus FIRM
  incr index
}
puts "tiles placed on a [expr {double($step) / [$block getDbUnitsPerMicron]}] um grid"
