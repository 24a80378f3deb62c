# M7 spacing beside the top's clock trunk, after the top's ECO stage.
#
# The trunk rule (flow/gudja_pd/route_layers.tcl) routes M7 at 64 nm with 64 nm of spacing,
# twice the layer's 32 nm. The kit's M7 spacing table asks 72 nm beside metal wider than
# 33 nm, and the router keeps the rule's spacing alone, so a wire that it routes beside the
# trunk can stand 64 nm from it. Sign-off holds the trunk to the table's 72 nm. This stage
# finds every M7 shape closer than that to a wire of the rule, and where there is one it routes
# the nets of those shapes again off M7 on the ECO variant's routed database (below). A run
# that finds none writes nothing, so the stage can run again on its own result.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PROJECT_FLOW)/eco_route_guard.tcl

set block [ord::get_db_block]
set m7 [[$block getTech] findLayer M7]
set least [$m7 getWidth]
set wide_spacing $::env(TRUNK_M7_SPACING_NM)

# every M7 segment and via pad of the signal nets: {net x0 y0 x1 y1 kind}
proc m7_segments_of_block {block m7} {
  set segments {}
  set item [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $item begin $wire
    while {[$item getNextPath $path]} {
      while {[$item getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set point [$step cget -point]
          foreach box [[$shape getTechVia] getBoxes] {
            if {[$box getTechLayer] ne $m7} continue
            lappend segments [list $net [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
              [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}] via]
          }
          continue
        }
        if {[$shape getTechLayer] ne $m7} continue
        lappend segments [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
      }
    }
  }
  return $segments
}

# pairs of M7 shapes of two nets closer than the spacing, where one is a wire wider than the
# layer; shapes side by side are measured across, shapes corner to corner diagonally
proc close_to_wide {segments least spacing} {
  set bins [dict create]
  foreach segment $segments {
    lassign $segment net x0 y0 x1 y1
    for {set bin [expr {$x0 / 1000}]} {$bin <= $x1 / 1000} {incr bin} {
      dict lappend bins $bin $segment
    }
  }
  set pairs {}
  foreach segment $segments {
    lassign $segment net x0 y0 x1 y1 kind
    if {$kind ne "wire" || min($x1 - $x0, $y1 - $y0) <= $least} continue
    set seen {}
    for {set bin [expr {($x0 - $spacing) / 1000}]} {$bin <= ($x1 + $spacing) / 1000} {incr bin} {
      if {![dict exists $bins $bin]} continue
      foreach other [dict get $bins $bin] {
        lassign $other onet ox0 oy0 ox1 oy1
        if {$onet eq $net || $other in $seen} continue
        lappend seen $other
        set dx [expr {max($ox0 - $x1, $x0 - $ox1)}]
        set dy [expr {max($oy0 - $y1, $y0 - $oy1)}]
        if {($dy < 0 && $dx < $spacing) || ($dx < 0 && $dy < $spacing)
            || ($dx >= 0 && $dy >= 0 && $dx * $dx + $dy * $dy < $spacing * $spacing)} {
          set distance [expr {$dx >= 0 && $dy >= 0 ? round(sqrt($dx * $dx + $dy * $dy)) : max($dx, $dy)}]
          lappend pairs [list [$net getName] [$onet getName] $distance \
            [format %.3f [expr {($x0 + $x1) / 2000.0}]] [format %.3f [expr {($y0 + $y1) / 2000.0}]]]
        }
      }
    }
  }
  return [lsort -unique $pairs]
}

set pairs [close_to_wide [m7_segments_of_block $block $m7] $least $wide_spacing]
foreach pair $pairs {
  lassign $pair wide other distance x y
  puts "trunk spacing mend: $other stands $distance nm from $wide on M7 near ($x, $y) um"
}
puts "trunk spacing mend: [llength $pairs] M7 pairs closer than $wide_spacing nm beside a wire wider than $least nm"
if {![llength $pairs]} {
  exit
}

# The router checks a wire of a non-default rule against its neighbours at the rule's spacing
# where the two run side by side, and not corner to corner, where the table's 72 nm also holds
# beside a 64 nm wire: on release 1.2's second build, setting the rule's spacing to 72 nm
# changed nothing, and without its rule the router took the trunk for a wire of the layer's
# width. So the nets that stand too close lose their wires and are routed again on guides
# whose M7 is M5, the other vertical layer, and leave M7 to the trunk. Each of them must have
# M7 only in its guides, not in its pins.
set rerouted [lsort -unique [lmap pair $pairs {lindex $pair 1}]]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "trunk spacing mend: $name has a rule of its own"
  }
  odb::dbWire_destroy [$net getWire]
}
set stream [open $::env(RESULTS_DIR)/6_eco.guide]
set lines [split [read $stream] \n]
close $stream
# The ECO's guides can also hold long runs on M3, which the router had left for M7 on its
# first pass. Routed on them again, release 1.3's net8302 ran 91 um on M3, and its far load
# saw 371 ps of slew at SS against 320. Upright runs longer than 20 um go to M5 as well, with
# M3 and M4 at both ends to join the lower layers there.
set long_run [expr {20 * [$block getDbUnitsPerMicron]}]
set guides [file join $::env(RESULTS_DIR) 6_trunk_spacing.guide]
set stream [open $guides w]
set name {}
set moved 0
set raised 0
foreach line $lines {
  if {[llength $line] == 1 && $line ni {( )}} {
    set name $line
  } elseif {$name in $rerouted && [lindex $line end] eq "M7"} {
    set line [lreplace $line end end M5]
    incr moved
  } elseif {$name in $rerouted && [lindex $line end] eq "M3" && [lindex $line 3] - [lindex $line 1] > $long_run} {
    lassign $line x0 y0 x1 y1
    set cell [expr {$x1 - $x0}]
    foreach layer {M3 M4} {
      puts $stream "$x0 $y0 $x1 [expr {$y0 + $cell}] $layer"
      puts $stream "$x0 [expr {$y1 - $cell}] $x1 $y1 $layer"
    }
    set line [lreplace $line end end M5]
    incr raised
  }
  puts $stream $line
}
close $stream
puts "trunk spacing mend: [llength $rerouted] nets routed again with $moved M7 guides and $raised long M3 guides on M5: [join $rerouted {, }]"

remove_fillers
read_guides $guides
set arguments [list -output_drc $::env(REPORTS_DIR)/6_trunk_spacing_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set closed [close_tile_edge_tracks $block]
detailed_route {*}$arguments
foreach blockage $closed {
  odb::dbObstruction_destroy $blockage
}

set opens [ruled_opens $block]
if {[llength $opens]} {
  error "trunk spacing mend: open after routing: [join [lmap entry $opens {string cat [[lindex $entry 0] getName] " (" [lindex $entry 1] ")"}] {, }]"
}
puts "trunk spacing mend: [narrow_trunk_jogs $block] short M7 jogs at a rule's width narrowed"
set left [close_to_wide [m7_segments_of_block $block $m7] $least $wide_spacing]
if {[llength $left]} {
  error "trunk spacing mend: [llength $left] M7 pairs still closer than $wide_spacing nm: [lrange $left 0 4]"
}
puts "trunk spacing mend: no M7 pair closer than $wide_spacing nm beside a wire wider than $least nm"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
close [open $::env(RESULTS_DIR)/trunk_spacing_mend.routed w]
