# core_clk trunk: a straight run from the port up the spine column to the middle of the tile
# column, then a binary tree down to the eight tiles' clock pins. Every path from the middle
# has the same wire length and the same buffers in the same order, so the tiles' pins stay
# together at every corner. Each tile's registers lie behind its pin by the tile's mean
# register arrival (binning_tile_CORNER.clock, written with its timing models).
#
# The top's registers hang on the same leaves. The root region's tree (built by the tree
# builder) is driven from tile_0's leaf, and each group of registers that clock.tcl took off
# the port net from the leaf nearest to it. Every leaf ends in a chain of BUFx4f over the same
# length of wire, the run from tile_0's leaf down to the root region's tree. Only the number
# and flavour of the chain's buffers differ between a tile, the root region and a group.
# A tile's chain alternates LVT and SLVT: with LVT alone the tiles came out about 12 ps after
# the root region at both corners, with SLVT alone 14 ps before it at SS.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set ::row_height [$site getHeight]
set ::site_width [$site getWidth]
set node_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set lvt [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set slvt [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set ::chain_masters [dict create tile [list $lvt $slvt] root [list $slvt] group [list $slvt]]
set spine_width [[odb::dbIntProperty_find $block spine_width] getValue]
set corners {slow fast}

foreach {corner view} {slow ss fast ff} {
  set channel [open $::env(TOP_TILE_VIEWS)/binning_tile_$view.clock]
  set ::tile_insertion($corner) [string trim [read $channel]]
  close $channel
  puts [format "clock: tile insertion %.1f ps at %s" $::tile_insertion($corner) $corner]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set x [expr {int($x / $::site_width) * $::site_width}]
  set y [expr {int($y / $::row_height) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A wire from one node to the next, driven by a node buffer, with a repeater wherever the
# run would be longer than one tile pitch.
set ::segment_limit [expr {int(120 * $dbu)}]
set ::node_master $node_master
proc add_segment {name input x from_y to_y {output ""}} {
  set pieces [expr {max(1, int(ceil(abs($to_y - $from_y) / double($::segment_limit))))}]
  set net $input
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set y [expr {$from_y + ($to_y - $from_y) * $piece / $pieces}]
    if {$piece == $pieces - 1 && $output ne ""} {
      set next $output
    } else {
      set next [clock_net ${name}_${piece}_net]
    }
    add_buffer ${name}_$piece $::node_master $x $y $net $next
    set net $next
  }
  return $net
}

# tree nodes, one column lane for each level so that node buffers do not stand together
set ::lanes [lmap microns {4.0 6.5 9.0} {expr {int($microns * [[ord::get_db_block] getDbUnitsPerMicron])}}]
proc add_tree {name input level from_y leaves} {
  if {[llength $leaves] == 1} {
    dict set ::leaf_nets [lindex $leaves 0 0] [list $input $from_y]
    return
  }
  set half [expr {[llength $leaves] / 2}]
  set x [lindex $::lanes $level]
  foreach side {s n} part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] {
    set to_y [expr {([lindex $part 0 1] + [lindex $part end 1]) / 2}]
    set offset [expr {$side eq "s" ? -$::row_height : $::row_height}]
    set net [add_segment ${name}_$side $input $x [expr {$from_y + $offset}] $to_y]
    add_tree ${name}_$side $net [expr {$level + 1}] $to_y $part
  }
}

# Chain of buffers evenly spaced along a path of waypoints from a leaf to its load. The first
# stands at the leaf, so that the tree sees the same load at every leaf whatever the path.
proc add_chain {prefix kind count path input output} {
  set length 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {double($length) * ($index - 1) / $count}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      set piece [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$left <= $piece || $to eq [lindex $path end]} break
      set left [expr {$left - $piece}]
    }
    set fraction [expr {$piece ? min(1.0, $left / $piece) : 1.0}]
    set place_x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}]
    set place_y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]
    if {$index == $count} {
      set next $output
    } else {
      set next [clock_net ${prefix}_${index}_net]
    }
    set masters [dict get $::chain_masters $kind]
    add_buffer ${prefix}_$index [lindex $masters [expr {($index - 1) % [llength $masters]}]] $place_x $place_y $net $next
    set net $next
  }
  return $length
}

proc remove_chain {prefix} {
  set block [ord::get_db_block]
  for {set index 1} {[set inst [$block findInst ${prefix}_$index]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $inst
    if {[set net [$block findNet ${prefix}_${index}_net]] ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# tile pins, south to north
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "binning_tile"} continue
  set box [[$inst findITerm core_clk] getBBox]
  lappend tiles [list [$inst getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set tiles [lsort -integer -index 1 $tiles]
set middle [expr {([lindex $tiles 0 1] + [lindex $tiles end 1]) / 2}]

# port to the middle of the tile column
set port_box [[$block findBTerm core_clk] getBBox]
set port_net [[$block findBTerm core_clk] getNet]
set register_net [clock_net core_clk_registers]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $register_net
}
set trunk_x [expr {int(1.5 * $dbu)}]
set trunk_net [add_segment core_clk_trunk_port $port_net $trunk_x [expr {[$port_box yMax] + 2 * $::row_height}] $middle]
add_tree core_clk_trunk $trunk_net 0 $middle $tiles

# leaves: the root region's tree from tile_0's leaf. Its chain runs south from the leaf to the
# tree builder's root, and that run sets the wire length of every other leaf.
set lane [dict create tile_out 13.9 tile_back 15.3 root 12.6 group_out 10.6 group_back 11.6]
set lane [dict map {key microns} $lane {expr {int($microns * $dbu)}}]
set root_tile [lindex $tiles 0 0]
set root_y [lindex $tiles 0 1]
set sinks [lmap iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  [$iterm getInst] getLocation
}]
set sink_x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
set sink_y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
set path [list [list [dict get $lane root] $root_y] [list [dict get $lane root] $sink_y] [list $sink_x $sink_y]]
set leaf_length [expr {abs($root_y - $sink_y) + abs($sink_x - [dict get $lane root])}]
dict set ::leaves core_clk_leaf_root [dict create kind root source $root_tile path $path output $register_net pins {}]
puts [format "clock: leaf wire %.1f um" [expr {double($leaf_length) / $dbu}]]

# leaves: each tile's pin behind a chain that runs out toward the middle of the strip and back
set hop [expr {[dict get $lane tile_back] - [dict get $lane tile_out]}]
set reach [expr {($leaf_length - 2 * $hop) / 2}]
foreach entry $tiles {
  lassign $entry tile y
  set pin_net [clock_net core_clk_$tile]
  [[$block findInst $tile] findITerm core_clk] connect $pin_net
  set turn [expr {$y < $middle ? $y + $reach : $y - $reach}]
  set path [list [list [dict get $lane tile_out] $y] [list [dict get $lane tile_out] $turn] \
    [list [dict get $lane tile_back] $turn] [list [dict get $lane tile_back] $y]]
  dict set ::leaves core_clk_leaf_$tile [dict create kind tile source $tile path $path \
    output $pin_net pins [list [get_pins $tile/core_clk]]]
}

# leaves: each group of registers beside the tiles, with leaf buffers in a grid over it and a
# driver on its west edge, away from the tree's nodes, fed from the nearest tile leaf
set groups [lsort -dictionary [lmap net [$block getNets] {
  if {![string match core_clk_group_* [$net getName]]} continue
  $net getName
}]]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach name $groups {
  set net [$block findNet $name]
  set sinks [lsort -integer -index 2 [lmap iterm [$net getITerms] {
    list $iterm {*}[[$iterm getInst] getLocation]
  }]]
  set y [expr {([lindex $sinks 0 2] + [lindex $sinks end 2]) / 2}]
  set x [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 1}]]
  set root [clock_net ${name}_root]
  set leaf_count [expr {int(ceil([llength $sinks] / 44.0))}]
  set columns [expr {min(3, $leaf_count)}]
  set bands [expr {int(ceil($leaf_count / double($columns)))}]
  set leaf 0
  for {set band 0} {$band < $bands} {incr band} {
    set band_sinks [lrange $sinks [expr {$band * [llength $sinks] / $bands}] [expr {($band + 1) * [llength $sinks] / $bands - 1}]]
    set band_sinks [lsort -integer -index 1 $band_sinks]
    set band_columns [expr {min($columns, $leaf_count - $band * $columns)}]
    for {set column 0} {$column < $band_columns} {incr column} {
      set members [lrange $band_sinks [expr {$column * [llength $band_sinks] / $band_columns}] \
        [expr {($column + 1) * [llength $band_sinks] / $band_columns - 1}]]
      if {![llength $members]} continue
      set leaf_net [clock_net ${name}_leaf_${leaf}_net]
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $leaf_net
      }
      set leaf_x [expr {int([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
      set leaf_y [expr {int([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members])}]
      add_buffer ${name}_leaf_$leaf $leaf_master $leaf_x $leaf_y $root $leaf_net
      incr leaf
    }
  }
  set input [clock_net ${name}_input]
  add_buffer ${name}_driver $node_master $x $y $input $root
  odb::dbNet_destroy $net

  set nearest [lindex [lsort -integer -index 1 [lmap entry $tiles {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $y)}]}]] 0 0]
  set source_y [lindex [lsearch -inline -index 0 $tiles $nearest] 1]
  set pins {}
  for {set index 0} {$index < $leaf} {incr index} {
    lappend pins {*}[get_pins -of_objects [get_nets ${name}_leaf_${index}_net] -filter "direction == input"]
  }
  set toward [expr {$y > $source_y ? 1 : -1}]
  set hop [expr {[dict get $lane group_back] - [dict get $lane group_out]}]
  set extra [expr {max(0, ($leaf_length - abs($y - $source_y) - 2 * $hop - abs($x - [dict get $lane group_back])) / 2)}]
  set turn [expr {$source_y - $toward * $extra}]
  set path [list [list [dict get $lane group_out] $source_y] [list [dict get $lane group_out] $turn] \
    [list [dict get $lane group_back] $turn] [list [dict get $lane group_back] $y] [list $x $y]]
  dict set ::leaves core_clk_leaf_$name [dict create kind group source $nearest path $path output $input pins $pins]
  puts "clock: $name, [llength $sinks] registers under $leaf leaf buffers, fed from the leaf of $nearest"
}

proc pin_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found core_clk $corner]]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc set_count {name count} {
  set leaf [dict get $::leaves $name]
  remove_chain $name
  lassign [dict get $::leaf_nets [dict get $leaf source]] input
  add_chain $name [dict get $leaf kind] $count [dict get $leaf path] $input [dict get $leaf output]
  dict set ::leaves $name count $count
}

# the root region's registers: those on the tree builder's nets
proc root_pins {} {
  set pins {}
  lassign [::clock_arrival::measure core_clk] name all means
  dict for {pin corners} $all {
    if {[string match core_clk_group_* [get_name [get_nets -of_objects $pin]]]} continue
    lappend pins $pin
  }
  return $pins
}

proc leaf_input {name} {
  set inst [[ord::get_db_block] findInst ${name}_1]
  return [get_pins [$inst getName]/A]
}

proc chain_output {name} {
  set count [dict get $::leaves $name count]
  return [get_pins ${name}_$count/Y]
}

dict for {name leaf} $::leaves {
  set_count $name [dict get {tile 4 root 6 group 19} [dict get $leaf kind]]
}

proc measure_leaves {round} {
  global start stage behind root_mean tile_insertion
  detailed_placement
  estimate_parasitics -placement
  set root_registers [root_pins]
  foreach corner {slow fast} {
    set root_mean($corner) [mean_arrival $root_registers $corner]
    set tile_means {}
    set group_means {}
    dict for {name leaf} $::leaves {
      set count [dict get $leaf count]
      set start($name,$corner) [pin_arrival [leaf_input $name] $corner]
      if {[dict get $leaf kind] eq "tile"} {
        set end [pin_arrival [lindex [dict get $leaf pins] 0] $corner]
      } else {
        set end [pin_arrival [chain_output $name] $corner]
      }
      set stage($name,$corner) [expr {($end - $start($name,$corner)) / $count}]
      switch [dict get $leaf kind] {
        tile {
          set behind($name,$corner) $tile_insertion($corner)
          lappend tile_means [expr {$end + $tile_insertion($corner)}]
        }
        root {
          set behind($name,$corner) [expr {$root_mean($corner) - $end}]
        }
        group {
          set mean [mean_arrival [dict get $leaf pins] $corner]
          set behind($name,$corner) [expr {$mean - $end}]
          lappend group_means $mean
        }
      }
    }
    puts [format "clock trunk round %d at %s: root region %.1f ps, tiles %.1f to %.1f ps, groups %.1f to %.1f ps" \
      $round $corner $root_mean($corner) [tcl::mathfunc::min {*}$tile_means] [tcl::mathfunc::max {*}$tile_means] \
      [tcl::mathfunc::min {*}$group_means] [tcl::mathfunc::max {*}$group_means]]
  }
}

# The chain of a leaf with count buffers, at both corners, from the last round's stage delay.
proc predict {name count corner} {
  global start stage behind
  return [expr {$start($name,$corner) + $count * $stage($name,$corner) + $behind($name,$corner)}]
}

# balance: the tiles keep their chain, the root region's chain is set against the tiles, and
# each group's against the root region, at both corners; a count moves by at most two a round
# because a chain's stage delay changes with its count. With TOP_ROOT_TARGET_PS (slow and fast,
# in ps) the root region's chain is set against that arrival instead of the tiles, and the
# chain's last buffer is then sized among TOP_ROOT_TRIM_MASTERS to the master nearest it at
# both corners, before the groups are set once more against the root region.
set ::root_fixed [expr {[info exists ::env(TOP_ROOT_TARGET_PS)] ? [llength $::env(TOP_ROOT_TARGET_PS)] : 0}]
set ::corners $corners
if {$::root_fixed} {
  foreach corner $corners value $::env(TOP_ROOT_TARGET_PS) {
    set ::root_goal($corner) $value
  }
}
set ::tile_names [lmap name [dict keys $::leaves] {expr {[dict get $::leaves $name kind] eq "tile" ? $name : [continue]}}]
set ::tile_count [dict get $::leaves [lindex $::tile_names 0] count]

proc solve_round {round root_free} {
  global corners tile_names tile_count root_fixed root_goal root_target root_mean
  measure_leaves $round
  if {!$root_free} {
    foreach corner $corners {
      set root_target($corner) $root_mean($corner)
    }
  }
  set counts {}
  dict for {name leaf} $::leaves {
    if {[dict get $leaf kind] eq "tile"} continue
    if {[dict get $leaf kind] eq "root" && !$root_free} continue
    set current [dict get $leaf count]
    set best {}
    for {set count [expr {max(1, $current - 2)}]} {$count <= $current + 2} {incr count} {
      set error 0.0
      foreach corner $corners {
        if {[dict get $leaf kind] eq "root"} {
          set root [predict $name $count $corner]
          if {$root_fixed} {
            set error [expr {max($error, abs($root_goal($corner) - $root))}]
          } else {
            foreach tile $tile_names {
              set error [expr {max($error, abs([predict $tile $tile_count $corner] - $root))}]
            }
          }
        } else {
          set error [expr {max($error, abs([predict $name $count $corner] - $root_target($corner)))}]
        }
      }
      if {![llength $best] || $error < [lindex $best 0] - 0.5} {
        set best [list $error $count]
      }
    }
    dict set counts $name [lindex $best 1]
    if {[dict get $leaf kind] eq "root"} {
      foreach corner $corners {
        set root_target($corner) [predict $name [lindex $best 1] $corner]
      }
    }
  }

  set changed 0
  dict for {name leaf} $::leaves {
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : [dict get $leaf count]}]
    puts [format "  %-30s %2d buffers, next %2d, leaf %.1f / %.1f ps, stage %.1f / %.1f ps, behind %.1f / %.1f ps" \
      $name [dict get $leaf count] $count $::start($name,slow) $::start($name,fast) \
      $::stage($name,slow) $::stage($name,fast) $::behind($name,slow) $::behind($name,fast)]
    if {$count != [dict get $leaf count]} {
      set_count $name $count
      set changed 1
    }
  }
  return $changed
}

for {set round 0} {$round < 6} {incr round} {
  set changed [solve_round $round 1]
  if {!$changed} break
}

if {$::root_fixed} {
  # the root chain's last buffer, sized to the master nearest the goal at both corners; the
  # arrivals are read afresh after each swap, since a swap leaves earlier pin handles stale
  set block [ord::get_db_block]
  set name core_clk_leaf_root
  set inst [$block findInst ${name}_[dict get $::leaves $name count]]
  set best {}
  foreach master [concat [[$inst getMaster] getName] $::env(TOP_ROOT_TRIM_MASTERS)] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error 0.0
    set means {}
    set root_registers [root_pins]
    foreach corner $corners {
      set mean [mean_arrival $root_registers $corner]
      lappend means [format %.1f $mean]
      set error [expr {max($error, abs($::root_goal($corner) - $mean))}]
    }
    puts [format "clock trunk: root chain ends in %s, root region %s ps against %s ps" $master [join $means " / "] \
      [join $::env(TOP_ROOT_TARGET_PS) " / "]]
    if {![llength $best] || $error < [lindex $best 0] - 0.2} {
      set best [list $error $master]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  puts [format "clock trunk: root chain ends in %s, %.1f ps from the goal at worst" [lindex $best 1] [lindex $best 0]]
  # the groups once more against the root region as it now stands
  for {incr round} {$round < 9} {incr round} {
    set changed [solve_round $round 0]
    if {!$changed} break
  }
}
if {$changed} {
  measure_leaves $round
}
