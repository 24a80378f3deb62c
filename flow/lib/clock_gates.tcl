# Split the registers behind each clock gate of more than group_size registers into local
# groups by recursive bisection along the longer side, and give every group but the first a
# copy of the gate beside it, on the same enable, test enable and clock. A gate then drives
# a local group directly, in place of a tree across the whole span behind one gate.
proc bisect_sinks {sinks group_size} {
  if {[llength $sinks] <= $group_size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]

  # halves of whole groups, so that every group comes out the same size within one
  set groups [expr {int(ceil([llength $sinks] / double($group_size)))}]
  set split [expr {int(round([llength $sinks] * ($groups / 2) / double($groups)))}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$split - 1}]] $group_size] \
    [bisect_sinks [lrange $sorted $split end] $group_size]]
}

# With several masters, a group takes the next larger one for every span_um of its half
# perimeter, so that the gates' delays stay close for groups that spread further.
# With nested 1 the entry's own gate stays where it is and drives the copies' clock pins, so
# that the tree to the copies switches only while the entry is enabled; the copies' clock nets
# (the entry gates' outputs) are returned, for the tree builder's -clk_nets.
proc clone_clock_gates {gate_pattern group_size master_names {span_um 0} {nested 0}} {
  set block [ord::get_db_block]
  set masters {}
  foreach name $master_names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "clock gates: no master $name"
    }
    lappend masters $master
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set registers 0
  set sizes {}
  set nested_nets {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $group_size} {
      # nested: a gate that is not split gets its tree from the builder as well
      if {$nested} {
        $gated rename "clock_entry_[llength $nested_nets]"
        lappend nested_nets [$gated getName]
      }
      continue
    }

    # registers that the storage order dealt into windows are grouped inside their window
    set windows {}
    foreach sink $sinks {
      set property [odb::dbIntProperty_find [[lindex $sink 0] getInst] storage_window]
      dict lappend windows [expr {$property eq "NULL" ? 0 : [$property getValue]}] $sink
    }
    set groups {}
    dict for {window members} $windows {
      lappend groups {*}[bisect_sinks $members $group_size]
    }
    incr registers [llength $sinks]
    if {$nested} {
      # a plain name, since the tree builder takes its nets by pattern
      $gated rename "clock_entry_[llength $nested_nets]"
      lappend nested_nets [$gated getName]
    }
    set number 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set size [expr {$span_um > 0 ? min([llength $masters] - 1, int($span / $span_um)) : 0}]
      set master [lindex $masters $size]
      dict incr sizes [$master getName]
      if {$number == 0 && !$nested} {
        set driver $gate
        $gate swapMaster $master
      } else {
        set driver [odb::dbInst_create $block $master "[$gate getName]_[expr {$number + $nested}]"]
        foreach pin {CLK ENA SE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        if {$nested} {
          [$driver findITerm CLK] connect $gated
        }
        set net [odb::dbNet_create $block "[$gated getName]_[expr {$number + $nested}]"]
        $net setSigType CLOCK
        [$driver findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr number
    }
  }
  global_connect
  puts "clock gates: [llength $gates] gates, $registers registers behind the split ones, $copies copies added"
  dict for {name count} $sizes {
    puts "clock gates: $count groups on $name"
  }
  return $nested_nets
}

# register clock arrivals in ps at the slowest corner loaded, split by whether a gate drives them
proc register_arrivals {clock} {
  set gated {}
  set free {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set time [expr {1e12 * [tcl::mathfunc::max {*}[dict values $corners]]}]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend gated $time
    } else {
      lappend free $time
    }
  }
  set all [concat $gated $free]
  return [list [mean_of $gated] [mean_of $free] [mean_of $all]]
}

proc mean_of {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# loads of the root net whose tree reaches a clock gate
proc reaches_gate {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [reaches_gate $load]} {
      return 1
    }
  }
  return 0
}

# Delay whichever of the gated and free register trees is early, one buffer at a time at its
# root, until their mean arrivals lie within about half a buffer (8 ps) of each other. A gate
# adds its own delay to every register behind it, and the tree builder balances the gates'
# clock pins alone.
proc balance_gated_registers {clock root_net_name cell} {
  set block [ord::get_db_block]
  set step 0
  while {$step < 8} {
    lassign [register_arrivals $clock] gated free all
    set offset [expr {$gated - $free}]
    puts [format "clock balance: gated %.1f ps, free %.1f ps, mean %.1f ps" $gated $free $all]
    if {abs($offset) < 8.0} break
    set loads {}
    foreach iterm [[$block findNet $root_net_name] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[reaches_gate $iterm] == ($offset < 0)} {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    if {![llength $loads]} {
      error "clock balance: no early side on $root_net_name"
    }
    incr step
    set location [[[lindex [[$block findNet $root_net_name] getITerms] 0] getInst] getLocation]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name clock_balance_$step -net_name clock_balance_$step
    estimate_parasitics -placement
  }
}

# Delay the whole tree at its root until the mean register arrival reaches target_ps, so
# that what the top was built against holds for a faster tree. A buffer adds some 15 ps at
# the slow corner, so the buffers are then sized, the last one first, each to whichever of
# trim_masters brings the mean nearest the target (within 2 ps ends the trim).
proc delay_clock_root {clock root_net_name cell target_ps {trim_masters {}}} {
  set block [ord::get_db_block]
  set step 0
  set added {}
  while {$step < 8} {
    lassign [register_arrivals $clock] gated free all
    puts [format "clock root: mean %.1f ps against %.1f ps" $all $target_ps]
    if {$target_ps - $all < 8.0} break
    incr step
    set iterms [lmap iterm [[$block findNet $root_net_name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set loads [lmap iterm $iterms {get_pins [$iterm getName]}]
    set location [lmap value [[[lindex $iterms 0] getInst] getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name clock_root_$step -net_name clock_root_$step
    # the new buffer is the root net's only load
    foreach iterm [[$block findNet $root_net_name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend added [[$iterm getInst] getName]
      }
    }
    estimate_parasitics -placement
  }
  if {![llength $added] || ![llength $trim_masters]} {
    return
  }
  set error [expr {abs($target_ps - $all)}]
  foreach name [lreverse $added] {
    if {$error < 2.0} break
    set inst [$block findInst $name]
    set best [[$inst getMaster] getName]
    foreach master $trim_masters {
      $inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      lassign [register_arrivals $clock] gated free trial
      if {abs($target_ps - $trial) < $error - 0.2} {
        set error [expr {abs($target_ps - $trial)}]
        set best $master
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    lassign [register_arrivals $clock] gated free all
    puts [format "clock root: %s sized to %s, mean %.1f ps against %.1f ps" $name $best $all $target_ps]
  }
}
