# rows stop at the tile halo and leave the channels empty
cut_rows -halo_width_x $::env(TILE_HALO_UM) -halo_width_y $::env(CHANNEL_UM) -row_min_width 1.0

# Each row gets one tap for every 50 um or less, at the middle of equal parts, so no
# cell is more than 25 um from one. The stock tapcell leaves the narrow rows beside
# the tiles without.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set count 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set sites [$row getSiteCount]
  set tap_sites [expr {[$tap getWidth] / $site_width}]
  set parts [expr {int(ceil(double($sites * $site_width) / (50 * $dbu)))}]
  lassign [$row getOrigin] x y
  for {set part 0} {$part < $parts} {incr part} {
    set site [expr {int((($part + 0.5) * $sites) / $parts - $tap_sites / 2.0)}]
    set inst [odb::dbInst_create $block $tap "TAP_$count"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $site * $site_width}] $y
    $inst setPlacementStatus LOCKED
    incr count
  }
}
puts "placed $count taps in [llength [$block getRows]] rows"
