# Replace every flop whose master matches plain_pattern by scan_master, keeping its name
# and connections. SE goes to the enable port. SI joins the flop's own D net until the
# chains are stitched, so that no constant net with thousands of pins distorts placement.
proc replace_with_scan_flops {plain_pattern scan_master enable_port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_master]
  if {$master eq "NULL"} {
    error "scan flop $scan_master is not in the libraries"
  }
  set enable [[$block findBTerm $enable_port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $plain_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $connections D]
  }

  puts "scan: [llength $flops] flops of $plain_pattern replaced by $scan_master"
  return [llength $flops]
}

# Stitch every instance of scan_master into chain_count chains of equal length, by location.
# The flops are cut into bands along y, one a chain, and each band into an even number of
# stripes of about stripe_um, which the chain crosses west to east and back, so that it
# starts and ends at the west edge. Chain k runs from port in_port[k] to out_port[k], which
# a buffer drives, and each flop's QN feeds the next SI, so the data inverts at every stage.
proc stitch_scan_chains {scan_master in_port out_port chain_count stripe_um buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] flops of $scan_master for $chain_count chains"
  }
  set flops [lsort -integer -index 2 $flops]
  set buffer [[ord::get_db] findMaster $buffer_master]

  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$total * $chain / $chain_count}]
    set last [expr {$total * ($chain + 1) / $chain_count - 1}]
    set band [lrange $flops $first $last]

    # stripes along the band, serpentine
    set height [ord::dbu_to_microns [expr {[lindex $band end 2] - [lindex $band 0 2]}]]
    set stripes [expr {max(2, 2 * int(round($height / $stripe_um / 2.0)))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members [lrange $band [expr {[llength $band] * $stripe / $stripes}] [expr {[llength $band] * ($stripe + 1) / $stripes - 1}]]
      if {$stripe % 2} {
        lappend order {*}[lsort -integer -decreasing -index 1 $members]
      } else {
        lappend order {*}[lsort -integer -increasing -index 1 $members]
      }
    }

    # scan input to the first SI, each QN to the next SI
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      }
      set previous [$qn getNet]
    }

    # the last QN drives the output port through a buffer of its own, in place of the tie
    set port_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    remove_driver_cone $port_net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    lassign [[lindex $order end 0] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    foreach iterm [$driver getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $previous
      } else {
        $iterm connect $port_net
      }
    }
    puts "scan: chain $chain, [llength $order] flops in $stripes stripes, $in_port\[$chain\] to $out_port\[$chain\]"
  }
}

# Remove the cells that drive net and, behind them, every cell left driving nothing.
proc remove_driver_cone {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach other [$input getITerms] {
        if {[$other getIoType] ne "OUTPUT"} { incr loads }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_driver_cone $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# The flops of the chain that starts at bterm in_name, in order, with the net that feeds the
# first SI and the input pin that the last QN drives towards the output port. The search
# passes through buffers only.
proc trace_scan_chain {in_name out_name scan_master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_name] getNet]
  set flops {}
  set head ""
  set tail ""
  while {1} {
    set found [scan_successors $net $out_name $scan_master]
    if {[llength $found] != 1} {
      error "scan: [llength $found] scan successors of [$net getName] in the chain from $in_name"
    }
    lassign [lindex $found 0] kind iterm via
    if {$kind eq "port"} {
      set tail $via
      break
    }
    if {$head eq ""} {
      set head $via
    }
    set flop [$iterm getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list $head $flops $tail]
}

# Scan inputs and the output port reached from net through buffers: {kind iterm via}, where
# via is the net that feeds the SI, or the load on net that leads to the port.
proc scan_successors {net out_name scan_master} {
  set found {}
  set frontier [list [list $net ""]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry current first
    if {$first ne "" && [lsearch -exact [lmap bterm [$current getBTerms] { $bterm getName }] $out_name] >= 0} {
      lappend found [list port "" $first]
      continue
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set start [expr {$first eq "" ? $iterm : $first}]
      if {$master eq $scan_master && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm $current]
      } elseif {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] $start]
        }
      }
    }
  }
  return $found
}

# Order each chain again once the tree is built: the flops of one clock net follow each
# other, so that the shift path between them sees no skew, and the clock nets follow a
# serpentine of their centres as the first stitch did. Buffers left without loads are removed.
proc restitch_by_clock_net {in_port out_port chain_count scan_master stripe_um {within x} {by clock}} {
  set candidates {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_scan_chain "$in_port\[$chain\]" "$out_port\[$chain\]" $scan_master] head flops tail

    # clock nets and their centres
    set groups {}
    foreach flop $flops {
      if {$by eq "flop"} {
        dict lappend groups [$flop getName] $flop
      } else {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
      }
    }
    set centres {}
    dict for {name members} $groups {
      set x 0
      set y 0
      foreach flop $members {
        lassign [$flop getLocation] fx fy
        incr x $fx
        incr y $fy
      }
      lappend centres [list $name [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set centres [lsort -integer -index 2 $centres]
    if {$chain % 2} {
      set centres [lreverse $centres]
    }

    # serpentine over the centres, each net's flops along the stripe's direction
    set height [ord::dbu_to_microns [expr {abs([lindex $centres end 2] - [lindex $centres 0 2])}]]
    set stripes [expr {max(2, 2 * int(round($height / $stripe_um / 2.0)))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set members [lrange $centres [expr {[llength $centres] * $stripe / $stripes}] [expr {[llength $centres] * ($stripe + 1) / $stripes - 1}]]
      set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
      foreach centre [lsort -integer $direction -index 1 $members] {
        if {$within eq "nearest"} {
          lappend order {*}[nearest_path [dict get $groups [lindex $centre 0]] [lindex $order end]]
          continue
        }
        set located {}
        foreach flop [dict get $groups [lindex $centre 0]] {
          lappend located [list $flop [lindex [$flop getLocation] 0]]
        }
        foreach entry [lsort -integer $direction -index 1 $located] {
          lappend order [lindex $entry 0]
        }
      }
    }

    # connect in the new order
    foreach flop $flops {
      foreach iterm [[[$flop findITerm SI] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend candidates [$iterm getInst]
        }
      }
    }
    set previous $head
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    # A buffer on the way from the last flop to the port can also drive that flop's own
    # loads (a repair buffer on its output). When the chain ends on another flop, the path is
    # cut after the last such buffer, which stays with its flop, and only the rest moves.
    if {[[$tail getNet] getName] ne [$previous getName]} {
      set step $tail
      while {1} {
        set output [[$step getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} break
        set next ""
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          incr loads
          if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [reaches_port $iterm $out_port\[$chain\]]} {
            set next $iterm
          }
        }
        if {$next eq ""} break
        if {$loads > 1} {
          set tail $next
        }
        set step $next
      }
    }
    $tail disconnect
    $tail connect $previous
    puts "scan: chain $chain ordered again over [dict size $groups] clock nets in $stripes stripes, [llength $order] flops"
  }
  remove_unloaded_buffers $candidates
}

# whether a buffer input leads through buffers alone to the named port
proc reaches_port {iterm port_name} {
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT" && [string match BUF* [[[$load getInst] getMaster] getName]] \
        && [reaches_port $load $port_name]} {
      return 1
    }
  }
  return 0
}

# A path through flops, each time to the nearest one left in x and y, from the one nearest to
# previous. A leaf that spans a gated group's width then takes no long scan link.
proc nearest_path {flops previous} {
  if {$previous eq ""} {
    lassign [[lindex $flops 0] getLocation] x y
  } else {
    lassign [$previous getLocation] x y
  }
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops $index] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend path $flop
    lassign [$flop getLocation] x y
  }
  return $path
}

# Remove each buffer of candidates whose output now drives nothing, and the buffers before it
# that this leaves without loads. Other buffers, such as the tree's dummy loads, stay.
proc remove_unloaded_buffers {candidates} {
  set removed 0
  while {[llength $candidates]} {
    set candidates [lassign $candidates inst]
    if {[catch {$inst getMaster}]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend candidates [$iterm getInst]
        }
      }
    }
  }
  puts "scan: $removed buffers left without loads removed"
}
