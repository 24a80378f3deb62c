# strip outline from the tile abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set tile [[ord::get_db] findMaster binning_tile]
set tile_count [llength [get_cells tile_*]]

proc snap {microns step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {int(ceil($microns * $dbu / $step)) * $step}]
}

# spine column west of the tiles, port column east, root region south
set spine_width [snap $::env(SPINE_COLUMN_UM) [$site getWidth]]
set port_width [snap $::env(PORT_COLUMN_UM) [$site getWidth]]
set root_height [snap $::env(ROOT_REGION_UM) [$site getHeight]]
set channel_height [snap $::env(CHANNEL_UM) [$site getHeight]]
set north_margin [expr {4 * [$site getHeight]}]

set die_width [expr {$spine_width + [$tile getWidth] + $port_width}]
set die_height [expr {$root_height + $tile_count * [$tile getHeight] \
  + ($tile_count - 1) * $channel_height + $north_margin}]
set die [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

# The core starts two rows inside the south and north edges, because pdngen drops the
# vias of a rail that lies on the die edge.
set inset [expr {2.0 * [$site getHeight] / $dbu}]
set core [list 0 $inset [lindex $die 2] [expr {[lindex $die 3] - $inset}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)
puts "strip [lindex $die 2] x [lindex $die 3] um, channels [expr {double($channel_height) / $dbu}] um"

# the later floorplan steps run in new sessions and read these from the database
foreach {name value} [list spine_width $spine_width port_width $port_width \
    root_height $root_height channel_height $channel_height] {
  odb::dbIntProperty_create $block $name $value
}
