# Guards for the detailed routing of an ECO (eco_route.tcl): opens on the nets with a
# non-default rule, tracks that the router must not take, and the narrowing of short trunk
# jogs after it.
source [file join [file dirname [info script]] trunk_jogs.tcl]

# Nets with a non-default rule are checked for opens once the router has ended. The router
# also rips up and routes again wires of nets that the ECO did not touch, and on a net with a
# rule it can leave a piece unconnected without a marker (the trunk of release 1.2's second
# round, runs/release_1_2.rst). A net whose wires fall apart, or miss one of its pins, loses
# its wires, and the next session routes it again whole along its guides.
#
# Connectivity is read from the wire's own shapes: segments on one layer join where they
# touch, a via joins the segments of both its layers that hold its point, and a pin is
# reached where a via or segment of its layer lies within the pin's box.
proc find_root {name i} {
  upvar $name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

proc wire_opens {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wires"
  }
  set item [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  set shapes {}
  $item begin $wire
  while {[$item getNextPath $path]} {
    while {[$item getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set point [$step cget -point]
        set x [$point getX]
        set y [$point getY]
        lappend shapes [list via [$via getBottomLayer] [$via getTopLayer] $x $y $x $y]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list wire $layer $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set count [llength $shapes]
  if {!$count} {
    return "no shapes"
  }
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] kind bottom top x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] okind obottom otop ox0 oy0 ox1 oy1
      if {$ox0 > $x1 || $ox1 < $x0 || $oy0 > $y1 || $oy1 < $y0} continue
      # shapes that touch join where they share a layer
      if {$bottom eq $obottom || $bottom eq $otop || $top eq $obottom || $top eq $otop} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    dict set roots [find_root parent $i] 1
  }
  set problems {}
  if {[dict size $roots] > 1} {
    lappend problems "[dict size $roots] pieces"
  }
  foreach iterm [$net getITerms] {
    set reached 0
    set pin [$iterm getBBox]
    foreach shape $shapes {
      lassign $shape kind bottom top x0 y0 x1 y1
      if {$x0 > [$pin xMax] || $x1 < [$pin xMin] || $y0 > [$pin yMax] || $y1 < [$pin yMin]} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $bottom || [$box getTechLayer] eq $top} {
            set reached 1
          }
        }
      }
    }
    if {!$reached} {
      lappend problems "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] not reached"
    }
  }
  return [join $problems {; }]
}

# every net with a non-default rule and an open, as {net reason}
proc ruled_opens {block} {
  set opens {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    set reason [wire_opens $net]
    if {$reason ne ""} {
      lappend opens [list $net $reason]
    }
  }
  return $opens
}

# M5 tracks beside the tiles' west edges are closed while the router runs. A via from M4 to
# M5 on the last track before a tile puts its M4 enclosure 67 nm from the tile's M4
# obstruction, where wide metal needs 72 nm; release 1.2's ECO routed an ECO buffer's net to
# a tile's scan input there and left two such markers through 20 passes. Each closed track
# gets a blockage of the layer's width over the tile's height, so the tracks beside it keep
# the layer's least spacing. They are removed once the router has ended.
proc close_tile_edge_tracks {block} {
  set tech [$block getTech]
  set m5 [$tech findLayer M5]
  set half [expr {[$m5 getWidth] / 2}]
  # The M4 enclosure of a VIA45 reaches 23 nm beside the via's centre, and M4's spacing table
  # in the kit's technology LEF asks 72 nm beside metal wider than 24 nm, as the tile's
  # obstruction is (the database's getSpacing gives only the layer's 24 nm).
  set reach [expr {23 + 72}]
  set grid [$block findTrackGrid $m5]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "binning_tile"} continue
    set box [$inst getBBox]
    set edge [$box xMin]
    foreach x [$grid getGridX] {
      if {$x > $edge - $reach && $x < $edge} {
        lappend blocks [odb::dbObstruction_create $block $m5 [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]]
      }
    }
  }
  return $blocks
}
