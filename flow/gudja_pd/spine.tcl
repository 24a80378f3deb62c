# Spine stages in the spine column, each in a fence sized for its registers at half
# density: stage A at the root's north edge, B between tile_2 and tile_3, C between
# tile_5 and tile_6. Other cells stay out of the fences.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set column_east [expr {[ord::dbu_to_microns [[odb::dbIntProperty_find $block spine_width] getValue]] - $::env(TILE_HALO_UM)}]
set column_east [expr {floor($column_east / $site_width) * $site_width}]

proc tile_edge {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [ord::dbu_to_microns [expr {$side eq "south" ? [$box yMin] : [$box yMax]}]]
}

set centres [dict create \
  a [tile_edge tile_0 south] \
  b [expr {([tile_edge tile_2 north] + [tile_edge tile_3 south]) / 2}] \
  c [expr {([tile_edge tile_5 north] + [tile_edge tile_6 south]) / 2}]]

dict for {stage centre} $centres {
  set registers {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "spine.${stage}_*" [$inst getName]]} {
      lappend registers $inst
      set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
    }
  }
  set rows [expr {ceil($area / (0.5 * $column_east * $row_height))}]
  set south [expr {round($centre / $row_height - $rows / 2) * $row_height}]

  set region [odb::dbRegion_create $block spine_$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region 0 [ord::microns_to_dbu $south] [ord::microns_to_dbu $column_east] \
    [ord::microns_to_dbu [expr {$south + $rows * $row_height}]]
  set group [odb::dbGroup_create $region spine_$stage]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "spine stage $stage: [llength $registers] registers, $rows rows from $south um"
}

source [file join [file dirname [info script]] port_gates.tcl]
