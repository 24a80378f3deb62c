# core_clk trunk up the spine column. It has a buffer level with each tile's clock pin, and
# from it a branch of buffers drives each tile's pin and each group of registers that
# clock.tcl took off the port net. A tile has its own tree behind its pin, so its pin is
# driven earlier than the top's registers by the tile's mean register arrival
# (binning_tile_CORNER.clock, written with its timing models).
#
# Each branch is balanced at the slow and the fast corner together. Its buffers are LVT, RVT
# and SLVT, whose delays scale differently between the corners, while the trunk's wire delay
# does not scale at all. Where even one buffer is too late for the farthest branch, the root
# region's tree is delayed behind a chain at the port instead.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::flavours [lmap suffix {L R SL} {[ord::get_db] findMaster BUFx4f_ASAP7_75t_$suffix}]
set spine_width [[odb::dbIntProperty_find $block spine_width] getValue]
set corners {slow fast}

foreach {corner view} {slow ss fast ff} {
  set channel [open $::env(TOP_TILE_VIEWS)/binning_tile_$view.clock]
  set tile_insertion($corner) [string trim [read $channel]]
  close $channel
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# lvt, rvt and slvt buffers from input to output, two to a row around one place, so that
# legalizing them moves them little
proc add_chain {prefix counts x y input output} {
  set masters {}
  foreach count $counts master $::flavours {
    lappend masters {*}[lrepeat $count $master]
  }
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set net $input
  set index 0
  foreach master $masters {
    incr index
    if {$index == [llength $masters]} {
      set next $output
    } else {
      set next [clock_net ${prefix}_${index}_net]
    }
    set place_x [expr {$x - ($index % 2) * 4 * [$site getWidth]}]
    set place_y [expr {$y + ($index / 2 - [llength $masters] / 4) * [$site getHeight]}]
    add_buffer ${prefix}_$index $master $place_x $place_y $net $next
    set net $next
  }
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

proc chain_delay {counts corner} {
  lassign $counts lvt rvt slvt
  return [expr {$lvt * $::delay(lvt,$corner) + $rvt * $::delay(rvt,$corner) + $slvt * $::delay(slvt,$corner)}]
}

# the counts of each flavour that come nearest to the delay needed at both corners
proc solve_chain {need_slow need_fast} {
  set best {}
  for {set slvt 0} {$slvt <= 60} {incr slvt} {
    for {set rvt 0} {$rvt <= 40} {incr rvt} {
      set rest [expr {$need_slow - $rvt * $::delay(rvt,slow) - $slvt * $::delay(slvt,slow)}]
      set lvt [expr {max(0, int(round($rest / $::delay(lvt,slow))))}]
      if {$lvt + $rvt + $slvt < 1} {
        set lvt 1
      }
      set counts [list $lvt $rvt $slvt]
      set error [expr {max(abs($need_slow - [chain_delay $counts slow]), abs($need_fast - [chain_delay $counts fast]))}]
      if {![llength $best] || $error < [lindex $best 0] - 0.5} {
        set best [list $error $counts]
      }
    }
  }
  return [lindex $best 1]
}

# root region's tree behind a chain at the port
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2 * [$site getHeight]}]
set register_net [clock_net core_clk_registers]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $register_net
}
set root_counts {1 0 0}
add_chain core_clk_root $root_counts $port_x $port_y $port_net $register_net

# trunk buffers level with each tile's pin, in the middle of the spine column
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "binning_tile"} continue
  $inst getName
}]]
set trunk_x [expr {$spine_width / 2}]
set branch_x [expr {$spine_width - 2 * [$site getWidth] - [$leaf_master getWidth]}]
set previous [clock_net core_clk_trunk_net]
add_buffer core_clk_trunk $trunk_master $port_x $port_y $port_net $previous
set nodes {}
foreach tile $tiles {
  set pin_box [[[$block findInst $tile] findITerm core_clk] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set net [clock_net core_clk_trunk_${tile}_net]
  add_buffer core_clk_trunk_$tile $trunk_master $trunk_x $y $previous $net
  lappend nodes [list $net $y]
  set previous $net

  set pin_net [clock_net core_clk_$tile]
  [[$block findInst $tile] findITerm core_clk] connect $pin_net
  dict set ::branches $tile [dict create node $net x $branch_x y $y output $pin_net \
    pins [list [get_pins $tile/core_clk]] offset $tile_insertion(slow) offset_fast $tile_insertion(fast)]
}

# each group of registers: a driver at its centre, one leaf buffer per 16 registers in order
# along the strip, and a branch from the trunk buffer nearest to it
set groups [lsort -dictionary [lmap net [$block getNets] {
  if {![string match core_clk_group_* [$net getName]]} continue
  $net getName
}]]
foreach name $groups {
  set net [$block findNet $name]
  set sinks [lsort -integer -index 1 [lmap iterm [$net getITerms] {
    list $iterm [lindex [[$iterm getInst] getLocation] 1] [lindex [[$iterm getInst] getLocation] 0]
  }]]
  set y [expr {([lindex $sinks 0 1] + [lindex $sinks end 1]) / 2}]
  set x [expr {int([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks])}]
  set root [clock_net ${name}_root]
  set leaves [expr {int(ceil([llength $sinks] / 16.0))}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members [lrange $sinks [expr {$leaf * [llength $sinks] / $leaves}] [expr {($leaf + 1) * [llength $sinks] / $leaves - 1}]]
    set leaf_net [clock_net ${name}_leaf_${leaf}_net]
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $leaf_net
    }
    set leaf_y [lindex $members [expr {[llength $members] / 2}] 1]
    add_buffer ${name}_leaf_$leaf $leaf_master $x $leaf_y $root $leaf_net
  }
  set input [clock_net ${name}_input]
  add_buffer ${name}_driver $trunk_master $x $y $input $root
  odb::dbNet_destroy $net

  set nearest [lindex [lsort -integer -index 1 [lmap node $nodes {list [lindex $node 0] [expr {abs([lindex $node 1] - $y)}]}]] 0 0]
  set pins {}
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    lappend pins {*}[get_pins -of_objects [get_nets ${name}_leaf_${leaf}_net] -filter "direction == input"]
  }
  dict set ::branches $name [dict create node $nearest x $branch_x y $y output $input \
    pins $pins offset 0.0 offset_fast 0.0]
  puts "clock: $name, [llength $sinks] registers under $leaves leaf buffers"
}

# one lvt buffer a branch, then calibrate each flavour's delay on a branch of its own
dict for {name branch} $::branches {
  dict set ::branches $name counts {1 0 0}
  add_chain core_clk_branch_$name {1 0 0} [dict get $branch x] [dict get $branch y] \
    [dict get $branch node] [dict get $branch output]
}

proc arrival {name corner} {
  set branch [dict get $::branches $name]
  set offset [dict get $branch [expr {$corner eq "slow" ? "offset" : "offset_fast"}]]
  return [expr {[mean_arrival [dict get $branch pins] $corner] + $offset}]
}

proc set_counts {name counts} {
  set branch [dict get $::branches $name]
  remove_chain core_clk_branch_$name
  add_chain core_clk_branch_$name $counts [dict get $branch x] [dict get $branch y] \
    [dict get $branch node] [dict get $branch output]
  dict set ::branches $name counts $counts
}

detailed_placement
estimate_parasitics -placement
mean_clock_arrival core_clk slow
set calibration [list lvt [lindex $tiles 0] {11 0 0} rvt [lindex $tiles 1] {1 10 0} slvt [lindex $tiles 2] {1 0 10}]
foreach {flavour tile counts} $calibration {
  foreach corner $corners {
    set before($flavour,$corner) [arrival $tile $corner]
  }
  set_counts $tile $counts
}
detailed_placement
estimate_parasitics -placement
mean_clock_arrival core_clk slow
foreach {flavour tile counts} $calibration {
  foreach corner $corners {
    set ::delay($flavour,$corner) [expr {([arrival $tile $corner] - $before($flavour,$corner)) / 10.0}]
  }
  puts [format "clock: %s branch buffer %.2f / %.2f ps (slow / fast)" $flavour $::delay($flavour,slow) $::delay($flavour,fast)]
}

# balance
for {set round 0} {$round < 7} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  foreach corner $corners {
    set target($corner) [mean_clock_arrival core_clk $corner]
  }
  set deficit(slow) 0.0
  set deficit(fast) 0.0
  dict for {name branch} $::branches {
    foreach corner $corners {
      set bare($name,$corner) [expr {[arrival $name $corner] - [chain_delay [dict get $branch counts] $corner]}]
      set late [expr {$bare($name,$corner) + $::delay(lvt,$corner) - $target($corner)}]
      set deficit($corner) [expr {max($deficit($corner), $late)}]
    }
  }
  puts [format "clock trunk round %d: register mean %.1f / %.1f ps, root chain %s" \
    $round $target(slow) $target(fast) $root_counts]

  # the farthest branch is late even with one buffer: delay the root region
  if {($deficit(slow) > 5.0 || $deficit(fast) > 5.0) && $round < 2} {
    set extra [solve_chain [expr {$deficit(slow) + 5.0}] [expr {$deficit(fast) + 5.0}]]
    puts [format "  root chain short by %.1f / %.1f ps" $deficit(slow) $deficit(fast)]
    set root_counts [lmap old $root_counts add $extra {expr {$old + $add}}]
    remove_chain core_clk_root
    add_chain core_clk_root $root_counts $port_x $port_y $port_net $register_net
    continue
  }

  set changed 0
  dict for {name branch} $::branches {
    set counts [solve_chain [expr {$target(slow) - $bare($name,slow)}] [expr {$target(fast) - $bare($name,fast)}]]
    puts [format "  %-18s off %+6.1f / %+6.1f ps with %s, next %s" $name \
      [expr {[arrival $name slow] - $target(slow)}] [expr {[arrival $name fast] - $target(fast)}] \
      [dict get $branch counts] $counts]
    if {$counts ne [dict get $branch counts]} {
      set_counts $name $counts
      set changed 1
    }
  }
  if {!$changed} break
}
