# Short M7 jogs of the clock trunk at the rule's width, given the layer's own width.
#
# The trunk's rule (route_layers.tcl) routes M7 at 64 nm, twice the layer's width. The kit's
# deck measures the horizontal width of every M7 shape less than 641 nm tall, and an even
# multiple of the minimum width breaks M7.W.3. A long trunk wire is never measured, but a
# vertical jog between two M6 runs, where the driver's and the load's pins stand a few tracks
# apart, is: the routed top of release 1.2 had four such jogs of 192 to 320 nm, on
# core_clk_trunk_s_0_net and core_clk_leaf_core_clk_group_3_17_net, and the deck's sample hit
# one of them. A jog with the layer's own width of 32 nm meets the rule and needs only the
# layer's spacing, so it can be narrowed where it stands without moving any other wire.
#
# The wire is written again op for op with the same points, vias, terminals and junctions, and
# only such a jog's path loses its rule (a tapered path). A jog that touches another M7 wire
# of its net is left as it is, since the two form one taller shape.

# ops of a wire, each {op old_id args}, read by the wire decoder
proc wire_ops {wire} {
  # The decoder gives no rectangle to Tcl, so rectangles are read from the wire's own opcodes,
  # in the order in which the decoder meets them: a RECT opcode (14) and three operands.
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list PATH {} [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list JUNCTION {} [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list SHORT {} [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend ops [list VWIRE {} [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list POINT [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1] [$decoder getLayer]] }
      5 { lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2] [$decoder getLayer]] }
      6 { lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        if {![llength $rects]} {
          error "trunk jogs: more rectangles than RECT opcodes in [[$wire getNet] getName]"
        }
        lappend ops [list RECT {} {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend ops [list ITERM {} [$decoder getITerm]] }
      10 { lappend ops [list BTERM {} [$decoder getBTerm]] }
      11 { lappend ops [list RULE {} [$decoder getRule]] }
      12 { break }
      default { error "trunk jogs: wire op $op of [[$wire getNet] getName] is not known" }
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $rects]} {
    error "trunk jogs: [llength $rects] RECT opcodes of [[$wire getNet] getName] were not decoded"
  }
  return $ops
}

# the wire again from its ops; paths whose index is in taper lose their rule
proc write_wire_ops {wire ops taper} {
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $ops]
  set path -1
  for {set index 0} {$index < $count} {incr index} {
    set entry [lindex $ops $index]
    set kind [lindex $entry 0]
    if {$kind in {PATH JUNCTION SHORT VWIRE}} {
      incr path
      set rule {}
      if {$index + 1 < $count && [lindex $ops [expr {$index + 1}] 0] eq "RULE"} {
        incr index
        if {$path ni $taper} {
          set rule [lindex $ops $index 2]
        }
      }
    }
    switch -- $kind {
      PATH {
        lassign $entry - - layer type
        $encoder newPath $layer $type {*}$rule
      }
      JUNCTION {
        lassign $entry - - junction type
        $encoder newPath [dict get $ids $junction] $type {*}$rule
      }
      SHORT {
        lassign $entry - - junction layer type
        $encoder newPathShort [dict get $ids $junction] $layer $type {*}$rule
      }
      VWIRE {
        lassign $entry - - junction layer type
        $encoder newPathVirtualWire [dict get $ids $junction] $layer $type {*}$rule
      }
      POINT {
        lassign $entry - old x y
        dict set ids $old [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $entry - old x y ext
        dict set ids $old [$encoder addPoint $x $y $ext]
      }
      VIA {
        dict set ids [lindex $entry 1] [$encoder addVia [lindex $entry 2]]
      }
      TECH_VIA {
        dict set ids [lindex $entry 1] [$encoder addTechVia [lindex $entry 2]]
      }
      RECT {
        $encoder addRect {*}[lrange $entry 2 5]
      }
      ITERM { $encoder addITerm [lindex $entry 2] }
      BTERM { $encoder addBTerm [lindex $entry 2] }
      RULE { error "trunk jogs: a rule outside a path's start in [[$wire getNet] getName]" }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# M7 segments of a wire's paths: {path x y0 y1 width ruled}, y0 and y1 with the ends'
# extension. A segment on M7 in a path that began on another layer, after a via, has no
# known width (-1).
proc m7_segments {ops m7} {
  set points [dict create]
  set segments {}
  set path -1
  set start {}
  set width 0
  set ruled 0
  set last {}
  foreach entry $ops {
    set kind [lindex $entry 0]
    switch -- $kind {
      PATH - SHORT - VWIRE - JUNCTION {
        incr path
        set ruled 0
        set last {}
        if {$kind eq "JUNCTION"} {
          set last [dict get $points [lindex $entry 2]]
          set start [lindex $last 3]
        } elseif {$kind eq "PATH"} {
          set start [lindex $entry 2]
        } else {
          set start [lindex $entry 3]
        }
        set width [$start getWidth]
      }
      RULE {
        set ruled 1
        set width [[lindex $entry 2] getWidth]
      }
      POINT - POINT_EXT {
        lassign $entry - old x y
        set layer [lindex $entry end]
        set ext [expr {$kind eq "POINT_EXT" ? [lindex $entry 4] : $width / 2}]
        set here [list $x $y $ext $layer]
        dict set points $old $here
        if {$layer eq $m7} {
          set known [expr {$start eq $m7 ? $width : -1}]
          if {[llength $last] && [lindex $last 0] == $x && [lindex $last 3] eq $m7} {
            lassign $last lx ly lext
            set y0 [expr {min($ly - $lext, $y - $ext)}]
            set y1 [expr {max($ly + $lext, $y + $ext)}]
            lappend segments [list $path $x $y0 $y1 $known $ruled]
          } elseif {![llength $last]} {
            # a path's first point alone stands for a square of its width until a second comes
            lappend segments [list $path $x [expr {$y - $ext}] [expr {$y + $ext}] $known $ruled single]
          }
        }
        set last $here
      }
      VIA - TECH_VIA {
        # the path goes on from the via on its other layer
        if {[llength $last]} {
          set via [lindex $entry 2]
          set other [expr {[lindex $last 3] eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
          set last [lreplace $last 3 3 $other]
          dict set points [lindex $entry 1] $last
        }
      }
    }
  }
  # a path's first point is dropped once the path has a segment
  set result {}
  set with_segment {}
  foreach segment $segments {
    if {[lindex $segment 6] ne "single"} {
      lappend with_segment [lindex $segment 0]
    }
  }
  foreach segment $segments {
    if {[lindex $segment 6] eq "single" && [lindex $segment 0] in $with_segment} continue
    lappend result [lrange $segment 0 5]
  }
  return $result
}

# narrows every short M7 jog at a rule's width on the block's nets; returns the count
proc narrow_trunk_jogs {block {tall 641}} {
  set tech [[$block getDb] getTech]
  set m7 [$tech findLayer M7]
  set least [$m7 getWidth]
  set narrowed 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ops [wire_ops $wire]
    set segments [m7_segments $ops $m7]
    set taper {}
    foreach segment $segments {
      lassign $segment path x y0 y1 width ruled
      if {$width < 0 && $ruled && $y1 - $y0 < $tall} {
        error "trunk jogs: [$net getName] has an M7 segment at x $x, y $y0 to $y1 after a via in a path, whose width is not known"
      }
      if {!$ruled || $width <= $least || $y1 - $y0 >= $tall} continue
      if {($width / $least) % 2} continue
      set alone 1
      foreach other $segments {
        if {$other eq $segment} continue
        lassign $other - ox oy0 oy1
        if {$ox == $x && $oy0 <= $y1 && $oy1 >= $y0} {
          set alone 0
        }
      }
      if {!$alone} {
        puts "trunk jogs: [$net getName] M7 at x $x, y $y0 to $y1 ($width nm) touches another M7 wire of its net, left as it is"
        continue
      }
      lappend taper $path
      puts "trunk jogs: [$net getName] M7 at x $x, y $y0 to $y1 narrowed from $width to $least nm"
    }
    if {[llength $taper]} {
      write_wire_ops $wire $ops $taper
      incr narrowed [llength $taper]
    }
  }
  return $narrowed
}
