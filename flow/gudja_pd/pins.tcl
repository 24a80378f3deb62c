set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  return [[lindex [$mpin getGeometry] 0] getTechLayer]
}

# engine ports on the east edge, each level with its tile's pin
set east_x [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "binning_tile"} continue
  regexp {_(\d+)$} [$inst getName] -> index
  set data_width [llength [lsearch -all -glob [lmap term [[$inst getMaster] getMTerms] {$term getName}] {eng_data\[*}]]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(eng_\w+?)(?:\[(\d+)\])?$} [[$iterm getMTerm] getName] -> base bit]} continue
    if {$bit eq ""} {
      set port "$base\[$index\]"
    } else {
      set port "$base\[[expr {$index * $data_width + $bit}]\]"
    }
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / (2.0 * $dbu)}]
    set layer [pin_layer $iterm]
    place_pin -pin_name $port -layer [$layer getName] -location [list $east_x $y] \
      -pin_size [list 0.240 [ord::dbu_to_microns [$layer getWidth]]] -force_to_die_boundary
  }
}

# south edge, west to east: clocks, resets and scan beside the spine column, then the
# ahb slave, then the stream controls and the three 128-bit streams slice by slice
set south [concat core_clk core_rst_n test_mode scan_en \
  [port_names scan_in*] [port_names scan_out*] hclk hresetn [port_names ahb_*] \
  fe_valid fe_ready d2d_rx_valid d2d_rx_ready d2d_rx_credit d2d_tx_valid d2d_tx_ready d2d_tx_credit]
for {set bit 0} {$bit < [llength [get_ports fe_data*]]} {incr bit} {
  lappend south "fe_data\[$bit\]" "d2d_tx_data\[$bit\]" "d2d_rx_data\[$bit\]"
}

set layer [[ord::get_db_tech] findLayer M5]
set pitch [$layer getPitch]
set margin $dbu
set step [expr {(([$die xMax] - 2 * $margin) / [llength $south]) / $pitch * $pitch}]
set x [expr {$margin / $pitch * $pitch + [$layer getOffset]}]
foreach port $south {
  place_pin -pin_name $port -layer M5 -location [list [expr {double($x) / $dbu}] 0] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $step}]
}
