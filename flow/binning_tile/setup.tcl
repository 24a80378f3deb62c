# A session of one corner (ss, tt or ff) on a saved stage of the tile, 3_place by default.
set corner $::env(TILE_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}

set stage [expr {[info exists ::env(TILE_STAGE)] ? $::env(TILE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set clock_tree_built [expr {[string index $stage 0] >= 4}]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  if {$clock_tree_built} {
    source [file dirname $::env(DESIGN_CONFIG)]/clock.tcl
  }
  estimate_parasitics -placement
}

# after the tree, port budgets count from the mean arrival of the propagated clock
read_sdc $::env(TILE_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
