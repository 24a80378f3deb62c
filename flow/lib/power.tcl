# Copy every strap of layer_name, moved up by shift (um) and cut to x0..x1 (um), and join
# each copy to the straps of below_name under it with the via that the grid already uses.
proc add_strap_segments {nets layer_name below_name x0 x1 shift} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set below [$tech findLayer $below_name]
  set core [$block getCoreArea]
  lassign [lmap value [list $x0 $x1 $shift] { ord::microns_to_dbu $value }] x0 x1 shift

  set added 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set straps {}
    set columns {}
    set via ""
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set block_via [$sbox getBlockVia]
          if {$via eq "" && $block_via ne "NULL" && [$block_via getBottomLayer] eq $below && [$block_via getTopLayer] eq $layer} {
            set via $block_via
          }
        } elseif {[$sbox getWireShapeType] eq "STRIPE" && [$sbox getTechLayer] eq $layer} {
          lappend straps $sbox
        } elseif {[$sbox getWireShapeType] eq "STRIPE" && [$sbox getTechLayer] eq $below} {
          lappend columns $sbox
        }
      }
    }
    if {$via eq ""} {
      error "straps: no via from $below_name to $layer_name on $net_name"
    }

    set swire [lindex [$net getSWires] 0]
    foreach strap $straps {
      set y0 [expr {[$strap yMin] + $shift}]
      set y1 [expr {[$strap yMax] + $shift}]
      if {$y1 > [$core yMax]} continue
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      incr added
      foreach column $columns {
        if {[$column xMin] >= $x0 && [$column xMax] <= $x1} {
          odb::dbSBox_create $swire $via [expr {([$column xMin] + [$column xMax]) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        }
      }
    }
  }
  puts "straps: $added segments of $layer_name added over [ord::dbu_to_microns $x0]..[ord::dbu_to_microns $x1] um"
}
