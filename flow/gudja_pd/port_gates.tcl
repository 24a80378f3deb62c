# Engine port gates in the port column, each in a fence of two rows level with its
# tile's eng_valid and eng_ready pins, so that the stage's gate reaches the port and
# not the tile's output alone.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "binning_tile"} continue
  regexp {_(\d+)$} [$inst getName] -> index
  set west [expr {[[$inst getBBox] xMax] + [ord::microns_to_dbu $::env(TILE_HALO_UM)]}]
  set west [expr {(($west + $site_width - 1) / $site_width) * $site_width}]

  set gates {}
  set pin_y 0
  foreach port [list "eng_valid\[$index\]" "eng_ready\[$index\]"] {
    set bterm [$block findBTerm $port]
    set pin_y [expr {$pin_y + ([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend gates [$iterm getInst]
      }
    }
  }
  if {[llength $gates] != 2} {
    error "port gates of tile_$index: found [llength $gates] drivers for eng_valid and eng_ready"
  }

  set south [expr {(($pin_y / 2 - [$core yMin]) / $row_height) * $row_height + [$core yMin] - $row_height}]
  set region [odb::dbRegion_create $block port_gates_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west $south [$core xMax] [expr {$south + 2 * $row_height}]
  set group [odb::dbGroup_create $region port_gates_$index]
  foreach gate $gates {
    $group addInst $gate
  }
  puts "port gates of tile_$index: [lmap gate $gates {$gate getName}] from [ord::dbu_to_microns $south] um"
}
