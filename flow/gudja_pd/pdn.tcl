set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_width [expr {double([[odb::dbIntProperty_find $block spine_width] getValue]) / $dbu}]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps in the root region and the columns
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The spine column holds stage B's fan-out drivers to the tiles, 56 INVx4 in 5 x 7 um
# beside its east edge, which were fed through 4 um of rail from the M5 pair at 11.1 um and
# read 15.4 mV of drop. A pair between each two of the main ones halves that reach.
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 \
  -number_of_straps [expr {int(($spine_width - 3.0) / 5.4) + 1}]
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps: two pairs in the spine column, then a set from the east edge of the spine
# band to the die edge, so the band over the west of the tiles stays free for the spine.
# With the middle pair alone, the column's east edge was fed sideways over M6 and dropped
# 6.6 mV more than the middle beside stage B (runs/top_spine_grid.rst).
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 \
  -offset [expr {$spine_width / 2 - 0.45}] -number_of_straps 1
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 \
  -offset [expr {$spine_width - 2.2}] -number_of_straps 1
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 \
  -offset [expr {$spine_width + $::env(SPINE_BAND_UM)}]

# main mesh under the bumps
add_pdn_stripe -grid strip -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_stripe -grid strip -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2

add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch 0.114

# tiles: the M7 straps land on their M6 power pins
define_pdn_grid -name tiles -macro -cells binning_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
